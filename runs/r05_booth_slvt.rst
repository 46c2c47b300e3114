.. ------------------------------------------------------------------
.. r05_booth_slvt.rst
.. LVT synthesis with Booth multipliers, scan chains and SLVT repair
.. ------------------------------------------------------------------

=====================================================
R05 LVT synthesis, Booth multipliers and SLVT repair
=====================================================

The RTL of commit 096f51d was synthesized and placed with the flow of
commit e2998a7, by ``make VARIANT=r05 place``. It takes the
three changes that R04 called for, and it is the first run with the scan
chains stitched. Setup is at SS in ``func_aged`` with ideal clocks and
placement parasitics, both corners loaded for repair.

* Synthesis maps to LVT alone, with Booth multipliers and carry-save adder
  trees (``-booth -arith_tree``). The netlist has 245,005 cells, 24,100
  flops and 35,818 um2 with macros, 12% more cells than R04.
* Before global placement, ``repair_timing`` with the moves unbuffer,
  size-up and pin swap took the unplaced worst slack from -276 to -126 ps.
  It removed no buffer, sized up 2,636 cells and changed the threshold
  voltage of 1,709.
* After ``repair_timing``, the cells on failing paths were given their
  SLVT twins in six rounds (23,472 swaps), and ``repair_timing`` ran again.

The figures after each step are given below.

================================ ========== ========== ========== =======
Step                             Instances  WNS (ps)   TNS (ns)   SLVT
================================ ========== ========== ========== =======
R04, detailed placement          249,054    -386       -1,030     3.5%
R05, after repair_design         264,786    -525       -406       n/r
R05, after repair_timing         n/r        -220       -246       n/r
R05, after the SLVT rounds       n/r        -191       -73        13.2%
R05, after repair_timing again   n/r        -112       -46        n/r
R05, detailed placement          272,782    -115       -13        14.4%
================================ ========== ========== ========== =======

The SLVT rounds stopped lowering the worst slack after the first, because
every cell of the worst path was SLVT by then. They took TNS from -246 to
-73 ns. The share of 14.4% leaves the cap of 27% unused.

The die is 383.94 x 255.96 um, and cells, taps and macros fill 53.6% of the
L's 75,901 um2. The twelve chains hold 2,008 or 2,009 flops each, with one
lockup latch, and ``scripts/check_floorplan.py --chains 12`` reported no
failure on the placed DEF. Of the instances, 79.9% are LVT, 5.7% RVT
(port and scan-enable buffers and the repair's own choices) and 14.4%
SLVT. 356 slew misses remain, the worst at 108 ps.

The target of a placed WNS within 47 ps of zero is still not met. The 50
worst endpoints are all in the footprint unit and the lanes:

* ``s17_d`` resolves the 56-bit carry-save pair of ``s16`` in one cycle.
* ``s12_r2`` squares the reciprocal's first estimate from the carry-save
  pair of ``s11``.
* ``product_part`` is the normalization's 27 x 4 partial product, whose
  factor nibble drives 108 gates through ABC's buffer chain.
* ``horizontal_top`` and ``horizontal_bottom`` are the two 8 x 9 products of
  the horizontal blend and their sum.

The worst path, into ``s17_d``, has 26 cells, all SLVT after repair, and
nine MAJx2 of them in series: ABC has turned the Kogge-Stone carry tree
that Yosys builds into a partial ripple chain. A 56-bit parallel-prefix
adder needs about 14 cell levels. ABC's delay target has no visible effect
on this, since a target of 400 ps gave exactly the same netlist as 580 ps. These paths therefore want either adders that ABC cannot flatten
(kept as separate modules during mapping) or one more stage each. With
one more stage, the footprint unit's latency grows by one or two cycles,
and the dispatcher's queue and the walker's credits with it.
