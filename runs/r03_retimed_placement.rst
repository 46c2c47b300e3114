.. ------------------------------------------------------------------
.. r03_retimed_placement.rst
.. Placement of the retimed RTL
.. ------------------------------------------------------------------

=================================
R03 Placement of the retimed RTL
=================================

The RTL of commit 5c13f74 (walker descriptor register, separate leading-one
and mantissa stages in the footprint unit, split vertical blend in the
lanes, registered dispatcher read row) was synthesized and globally placed
by ``make test`` in a clean clone (the CI run of that commit), and then
taken through tie and port buffers, ``repair_design`` and detailed
placement with the same script as R02. ``repair_timing`` was not run. Setup
is at SS in ``func_aged`` with ideal clocks and placement parasitics.

The figures before and after are given below.

================ ========== ============ ============ ==========
Netlist          Instances  WNS (ps)     TNS (ns)     L util.
================ ========== ============ ============ ==========
R02b             206,067    -1,199       -1,536       53.1%
R03              213,758    -789         -1,224       52.7%
================ ========== ============ ============ ==========

The worst path now runs from the input ``axi_wr_wready`` through the write
manager's pixel count of the accepted beat into the 32-bit frame pixel
counter. The worst slack by unit is listed below.

=============== =============== ==========
Unit            Failing ends    WNS (ps)
=============== =============== ==========
probe_lane 1    731             -735
footprint_unit  1,895           -682
probe_lane 0    755             -649
dispatcher      123             -604
tile_walker     680             -431
axi_wr_manager  407             -350
=============== =============== ==========

The next changes are to register the write manager's pixel count before the
frame counter, to look again at the lanes' product stages and the
footprint unit's product sums, and then to run ``repair_timing`` with both
corners. The target of a placed WNS within 47 ps of zero is not met. The
floorplan check passed (52.7% of the L's 68,886 um2), and
``runs/layout.png`` shows this placement.
