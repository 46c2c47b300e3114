.. ------------------------------------------------------------------
.. r14_edge_ties_shift_hold.rst
.. Edge ties and shift hold repair, stopped at detailed route
.. ------------------------------------------------------------------

===================================================
R14 Edge ties and shift hold, to global route
===================================================

R14 takes R11's synthesized netlist through the flow of commit 697b74c,
which adds the M5 tie pairs beside the macro halos and lifts the hold
exceptions between ``clk`` and ``pclk`` for the hold repair at global
route. It ran by ``make VARIANT=r14 final gds views`` from the power grid
on, since the stages before it were unchanged, and was stopped 15 minutes
into detailed routing. The run also holds a trial of the setup stage of
the next commit on R14's global routes.

Placement and trees
===================

The ties change the routability-driven global placement, so R14's cells
stand elsewhere than R11's. Its timing came out worse at every stage
(``reports/*_slack.txt``, SS in ``func_aged``).

========================== ====================== ======================
Stage                      R11                    R14
========================== ====================== ======================
Placed                     -40.6 ps, -1.04 ns     -74.7 ps, -2.90 ns
End of the tree stage      -102.5 ps, -11.2 ns    -132.4 ps, -12.8 ns
After setup repair, global -92.2 ps, -3.59 ns     -133.5 ps, -3.87 ns
End of the hold stage      -99.6 ps, -6.95 ns     -142.0 ps, -13.6 ns
Global route overflow      0                      0
========================== ====================== ======================

Hold with the shift paths
=========================

With the exceptions between the clocks lifted, the hold stage found 5,289
endpoints short of hold, against 3,187 in R11, and inserted 5,638 buffers,
against 1,195. It ran 31 minutes, and left hold met at SS (34.4 ps) and FF
(14.1 ps). The setup TNS at SS went from -5.66 to -13.6 ns in the stage, as
the new buffers were legalized among the cells on critical paths.

::

   [INFO RSZ-0046] Found 5289 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5638 hold buffers.

Setup stage of the next commit
==============================

R11's final layout had 650 pins over the data slew limit at SS. Read on
R11's database after the setup repair at global route, 577 of these pins
were already over the limit, and 608 pins in all. The setup repair's
buffer removal joins nets that the slew repair had split. A second slew
repair on that database cut the count to 34, but cost 19.8 ps of setup
(-98.5 to -118.3 ps).

The setup stage of the next commit was tried on R14's global routes at
four threads, in a build folder of its own. It repairs setup without
buffer removal and then delays the clocks of registers with output slack
to spare (``useful_skew.tcl``).

=============================== ====================== =====================
Step                            R14                    Trial
=============================== ====================== =====================
Setup repair                    -133.5 ps, -3.87 ns    -92.5 ps, -7.61 ns
Clock delays, three rounds      none                   -92.5 ps, -0.65 ns
=============================== ====================== =====================

The rounds placed 1,002, 288 and 7 buffers. Hold at SS fell from -37.7 to
-56.5 ps, which the hold stage repairs. The worst endpoint, lane 1's
``probe_last``, had 4.1 ps of slack at its output and kept its clock. The trial then stopped with EST-0104 in the second slew repair,
because the new buffers had not been legalized and routed. The stage now
does both before that repair, and its first full run is R15.

Decision
========

R14's detailed route was stopped, since R15 starts from the same global
routes with the changed setup stage. R14's layout was not finished, and no
sign-off check ran on it. Its edge ties are kept and reach sign-off with
R15.
