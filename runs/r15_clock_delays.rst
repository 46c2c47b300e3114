.. ------------------------------------------------------------------
.. r15_clock_delays.rst
.. Setup repair without buffer removal and clock delays
.. ------------------------------------------------------------------

=====================================================
R15 Setup repair without removal, and clock delays
=====================================================

R15 takes R14's global routes (``5_1_grt_route.odb``, the same netlist,
placement and trees) through the setup, clock delay and hold stages of
commit 13a6a9c, by ``make VARIANT=r15 global-route``. Its setup stage
repairs without buffer removal, a new stage repairs slew once more and
delays the clocks of failing registers (``grt_skew.tcl``), and the hold
stage reads that stage's routes. Its detailed route did not converge and
was stopped.

Setup stage
===========

The setup stage ran at eight threads and repeated the four-thread trial of
R14's record to the figure up to the end of the setup repair. The
legalization and incremental route of the repaired cells that follow then
cost 15.1 ps and 5.9 ns of TNS, against 5.9 ps and 1.8 ns in R14.

A first version added the clock delays in the same session. Its
legalization crashed in the global router's callback.

::

   1# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   2# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   3# odb::dbInst::setOrient(odb::dbOrientType) in /usr/local/bin/openroad.bin

The delays were moved to a stage of their own and tried on R14's setup
database. With the buffers added before an incremental global route, the
changed leaf nets kept no route to the new pins (EST-0026), and a slew
repair after an incremental route stopped with EST-0104. In the stage as
run here the slew repair comes first, and each round adds its buffers
inside an incremental global route.

A trial on R15's global routes, at six threads, locked every cell that
kept its master through the repairs while the moved cells were legalized,
so that only new and resized cells could move. The setup repair ended at
the same -92.5 ps, and the legalization then cost more, not less.

=================== ======================= =======================
After legalization  All cells free (R15)    Unchanged cells locked
=================== ======================= =======================
WNS                 -107.6 ps               -118.7 ps
TNS                 -13.5 ns                -13.1 ns
=================== ======================= =======================

The total displacement fell from 8,175 to 3,405 um, but the largest rose
from 12.7 to 16.4 um. Which moves cost the worst path was not traced. The
change was not kept.

Clock delay stage
=================

The second slew repair found 316 slew violations with the 20% margin,
against 3,065 in the first. Three rounds then placed 1,343, 403 and 13
clock delay buffers (``reports/useful_skew.txt``). The figures below are
the flow's estimate on the global routes at SS in ``func_aged``
(``reports/grt_slack.txt``).

=============================== ====================== =====================
Step                            R14                    R15
=============================== ====================== =====================
Setup repair                    -133.5 ps, -3.87 ns    -92.5 ps, -7.61 ns
Legalized and routed            -139.4 ps, -5.66 ns    -107.6 ps, -13.5 ns
Second slew repair              none                   -107.0 ps, -15.0 ns
Clock delays                    none                   -107.4 ps, -1.76 ns
End of the hold stage           -142.0 ps, -13.6 ns    -107.7 ps, -5.06 ns
=============================== ====================== =====================

Hold at SS went from -38.6 to -76.5 ps with the delays, and at FF from
-41.3 to -53.9 ps. The worst endpoint, lane 1's ``probe_last``, kept its
clock, since its output has too little slack.

Hold stage
==========

The hold stage found 6,024 endpoints short of hold, against 5,289 in R14,
and ran 51 minutes. It left hold at 36.7 ps at SS and 9.0 ps at FF, short
of its 15 ps margin at FF.

::

   [INFO RSZ-0046] Found 6024 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3214 hold buffers.

For most of the repair the worst endpoint was lane 1's
``probe_background`` at -31.1 ps. The clock delays do not yet look at the
hold slack at a register's data input. 776 leaf nets had their guides
lowered below M6, and none stayed above M5.

Detailed route
==============

The detailed route of commit 05d09c3 (``make VARIANT=r15 final``, 14
threads) was stopped in its seventh optimization pass, after 2 hours 55
minutes, because it no longer converged. R11's route had 1,530 violations
after its third pass and 15 after its eleventh.

::

   [INFO DRT-0199]   Number of violations = 151039.
   [INFO DRT-0199]   Number of violations = 33684.
   [INFO DRT-0199]   Number of violations = 28631.
   [INFO DRT-0199]   Number of violations = 6726.
   [INFO DRT-0199]   Number of violations = 5151.
   [INFO DRT-0199]   Number of violations = 4780.
   [INFO DRT-0199]   Number of violations = 4492.

Of the 4,780 violations in the report of the fifth pass, 4,357 lay in one
window of 20 x 20 um at x 280 to 300 um and y 20 to 40 um, in the packer
channel between the two output buffers, mostly end-of-line keep-out and
shorts on M2 to M4. The cells in that window were nearly the same as in
R11 (2,869 against 2,828, most of them the hold buffers of the buffers'
inputs). The power grid was not. From commit f6b7ba4 on it places an M5
strap pair just outside each halo edge whose nearest core strap is more
than 2 um away, and both pin edges of the channel got one (x 283.2 and
297.6 um), beside the core strap at 288.5 um. Their via stacks from M2 to
M5 at every rail took the M3 and M4 tracks that the 1,042 pin wires of the
channel need.

Commit 64f0079 leaves the pair out on the edge that holds a macro's pins.
The pairs on the other edges stay, among them the one at the west output
buffer's west edge, where R11's drop peaked. Since the grid changed, the
flow runs again from the power grid on (R16).

Not run
=======

Extraction, the threshold swaps, fill, the final reports and sign-off have
not run on R15. The incremental global routes of the stages wrote no
congestion report, so their overflow was not read.
