.. ------------------------------------------------------------------
.. r02_trial_placement.rst
.. Trial placement at 943 ps and the adder mapping
.. ------------------------------------------------------------------

=========================================
R02 Trial placement and the adder mapping
=========================================

The netlist of run R01 (commit f84ea59, the platform's adder map) and a
second netlist synthesized without the adder map (``ADDER_MAP_FILE`` empty,
everything else equal) were taken through the project's stages: the L
floorplan, macro regions, pins, power grid, taps and scan replacement, then
plain global placement at density 0.65, tie and port buffers,
``repair_design`` and detailed placement. ``repair_timing`` was not run. The
timing is setup at SS in ``func_aged`` with both corners loaded, ideal
clocks and placement parasitics.

The figures are given below.

=================== ========== ============ ============ =========== =========
Netlist             Instances  WNS (ps)     TNS (ns)     Buffers in  L util.
=================== ========== ============ ============ =========== =========
adder map           180,617    -1,912       -3,031       28,000      n/r
no adder map        206,067    -1,199       -1,536       15,581      53.1%
=================== ========== ============ ============ =========== =========

The adder map builds every adder as a ripple chain of FAx1 and HAxp5 cells,
which ABC cannot restructure afterwards. In the first netlist the worst
path runs from the walker's ``plan_view`` register through a 29-stage
chain into ``w_row``, and the lanes' blend and accumulate stages fail by
about 1.9 ns. Without the map ABC builds the adders for delay, and the worst
path moves into the footprint unit (``s2_w`` into the leading-one and
mantissa stage). The flow now synthesizes without the adder map.

The worst slack by unit in the second netlist, before any setup repair, is
listed below.

=============== =============== ==========
Unit            Failing ends    WNS (ps)
=============== =============== ==========
tile_walker     922             -1,050
footprint_unit  1,990           -974
probe_lane 1    698             -972
probe_lane 0    684             -822
dispatcher      118             -452
fill_unit       535             -404
axi_wr_manager  379             -376
=============== =============== ==========

These misses are RTL structure, not placement: a 4-to-1 view select in
front of 48-bit arithmetic in the walker, a leading-one detect and shift in
one footprint stage, and 27-bit adds in the lanes' accumulate and blend
stages. The next step is to split those stages in the RTL and to run
``repair_timing``; the target of a placed WNS within 47 ps of zero is not
met. The floorplan check passed on the placed database (53.1% of the L's
66,437 um2). The picture in ``runs/layout.png`` is this placement.
