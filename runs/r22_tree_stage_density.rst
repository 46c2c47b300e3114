.. ------------------------------------------------------------------
.. r22_tree_stage_density.rst
.. Tree stage at a placement density of 0.70
.. ------------------------------------------------------------------

=============================================
R22 Tree stage at a placement density of 0.70
=============================================

R22 runs the RTL of commit 73af971 with the flow of commit 0d57244, the
same inputs as R21, from synthesis on in an empty build folder, at the
flow's thread counts. The build folder of R21 was lost with its machine,
so R22 starts again and takes the tree stage to its end, which R21 did
not reach.

Repeatability
=============

R22's detailed placement equals R21's in every figure that both wrote
(``reports/cells.txt`` and ``reports/setup_summary.rpt``), and so do the
first two steps of the tree stage and the tree report.

.. code-block:: text

    instances      271961
    cell area       34994.4 um2
    bin density    70.3% at the 90th percentile, 89.3% largest, 1 of 760 over 85%
    worst slack max -21.14

Tree stage
==========

The tree stage's slack file (``reports/cts_slack.txt``) is compared below
with R20's, which placed at a density of 0.85. Slack is setup at SS in
``func_aged``, and hold is the worse of SS and FF.

============================= ===================== =====================
Step                          R20 (0.85)            R22 (0.70)
============================= ===================== =====================
Tree built                    -145.9 ps, -31.6 ns   -148.8 ps, -34.6 ns
Setup repair                  -39.8 ps, -0.64 ns    -27.0 ps, -0.49 ns
Tree stage, legalized         -21.5 ps, -0.37 ns    -21.6 ps, -0.14 ns
Hold, legalized               n/r                   -30.5 ps at FF
Cell area, legalized          37,427 um2            37,782 um2
============================= ===================== =====================

With the tree built, the worst endpoint is again a clock gate's enable
(``u_footprint_gate.u_icg/ENA``), whose clock arrives early at the top
of the tree, and the setup repair takes it back. The hold repair placed
18,987 hold buffers and left -14.8 ps at SS and -30.5 ps at FF for the
hold stage at global route. The bins then fill as follows.

.. code-block:: text

    hold repair          bin density 90th percentile  76.8%  largest 113.5%  over 85%   17 of 760
    legalized            bin density 90th percentile  77.1%  largest  95.8%  over 85%   15 of 760

The densest tenth of the bins is 77.1% full at the end of the tree stage,
against R20's 92.8% at the end of its hold stage at global route, which
adds more hold buffers. The setup repair took 2,500 s and the hold
repair 1,821 s.

The tree report (``reports/cts_tree.txt``) is the same as R21's.

.. code-block:: text

    worst clock slew                 47.8 ps  clkbuf_4_4__f_pclk_port_buffer_net_regs/A
    clk    slow  sinks  25874  latency  452.1 to  479.2, mean  469.8  skew  27.1 ps
    pclk   slow  sinks   2117  latency  446.5 to  499.0, mean  474.4  skew  52.5 ps
    pclk delay buffers                 10
    clk minus pclk latency          208.8 ps to -2.8 ps

Global route
============

The global route (``reports/grt_route.txt`` and its log) took 2,382 s
and ends with no overflow on any layer, 2.05 m of wire and M2 the
fullest layer at 41.3%. The first lines of the repair stage's slack file
(``reports/grt_slack.txt``) compare with R20's as follows.

============================= ===================== =====================
Step                          R20 (0.85)            R22 (0.70)
============================= ===================== =====================
Global route, before repairs  -45.5 ps, -12.0 ns    -42.0 ps, -7.27 ns
============================= ===================== =====================

.. code-block:: text

    global route         slow  setup WNS    -42.0 TNS     -7266.2   hold WNS    -19.0 TNS     -627.5 ps
    global route         fast  setup WNS    220.7 TNS         0.0   hold WNS    -34.5 TNS    -9222.4 ps
    design repair        slow  setup WNS    -67.1 TNS    -15940.7   hold WNS    -19.0 TNS     -638.7 ps
    design repair        bin density 90th percentile  77.7%  largest  96.4%  over 85%   19 of 760

Repairs at global route
=======================

The setup, skew and hold stages at global route resumed in a later
session from the cached global route, with the same inputs. Their slack
file (``reports/grt_slack.txt``) gives the steps below at SS in
``func_aged``, with hold at SS and FF, against R20's.

=============================== ===================== ================= ==========
Step                            Setup WNS, TNS        Hold SS, FF (ps)  Area (um2)
=============================== ===================== ================= ==========
Global route                    -42.0 ps, -7.27 ns    -19.0, -34.5      37,782
Slew repair                     -67.1 ps, -15.9 ns    -19.0, -34.5      38,242
Setup repair                    -16.1 ps, -0.10 ns    -19.0, -34.5      38,262
Legalized                       -18.2 ps, -0.81 ns    -16.8, -32.4      38,262
Second slew repair, legalized   -29.4 ps, -1.37 ns    -16.8, -32.4      38,305
Useful skew                     -21.9 ps, -0.25 ns    -26.5, -34.9      38,357
Hold repair                     -21.9 ps, -0.30 ns    +33.9, -11.9      38,769
Legalized                       -22.8 ps, -0.36 ns    +33.9, -16.2      38,769
=============================== ===================== ================= ==========

R20 ended the same steps at -57.8 ps (TNS -3.25 ns), its legalizations
having cost 25 to 33 ps each. In R22 they cost 2.1, 1.4 and 0.9 ps: the
legalization after the hold repair moved cells 7,963 um in all (12.8 um
at most) with no growth of the half-perimeter wire length, where R20's
moved them 190,219 um (24.3 um at most) and grew it 17%. The first slew
repair found 3,235 pins over the limit and inserted 4,812 buffers (R20:
4,056 and 5,836), and the second found 291 and inserted 496. The hold
repair found 3,539 endpoints and inserted 5,642 buffers, which took the
hold buffers from 18,987 to 24,629 (R20: 28,801). One endpoint stays
16.2 ps short of hold at FF for the repair on the routed database. The
bins then fill as follows.

.. code-block:: text

    legalized            slow  setup WNS    -22.8 TNS      -359.2   hold WNS     33.9 TNS        0.0 ps
    legalized            fast  setup WNS    216.1 TNS         0.0   hold WNS    -16.2 TNS      -16.2 ps
    legalized            cells   304907  buffers   81452  hold buffers  24629  area   38769.4 um2
    legalized            bin density 90th percentile  79.3%  largest  96.2%  over 85%   28 of 760

The setup repair took 49 minutes, the skew stage 21 and the hold stage
40.

Detailed route
==============

The detailed route ran at 14 threads for 14,419 s, pin access included,
with a peak of 35.7 GB, and ended with no router or antenna violation
(``reports/route.txt``). Its violations after each iteration, which the
router numbers from 0, are compared below with R16's and R20's.

====== ======================================================================
Run    Violations after each iteration
====== ======================================================================
R16    137,199 26,684 22,149 2,584 1,510 1,202 911 651 555 401 152 42 26 26 0
R20    343,961 177,223, stopped
R22    120,850 21,375 17,222 1,336 380 180 168 145 132 80 68 25 8 7 7 7
       (iterations 0 to 15), then 1 to iteration 31 and 0 after
       iteration 32
====== ======================================================================

The router's log gives no count for iterations 22, 28 and 29. From
iteration 16 on the one violation was a metal spacing on M3 between a
via landing of VSS at x 309.9 um, y 30.2 um and the output net of a hold
buffer (``reports/route_drc.rpt-30.rpt``), and iteration 32 cleared it.
The wire is 1.65 m long, 0.55 m of it on M3, with 3.22 million vias. The
first three iterations took 54, 57 and 40 minutes, the fourth 20 and
each later one less than seven.

Extraction and threshold swaps
==============================

The routed database was extracted and the threshold swaps ran on its
parasitics (``reports/eco_slack.txt`` and ``reports/eco.txt``). Setup at
SS in ``func_aged`` went from -29.8 ps (TNS -1.58 ns) to +0.1 ps in two
rounds with 1,492 swaps, and hold from +31.2 to +10.9 ps at SS and from
+6.7 to -0.9 ps at FF, at one endpoint, which the repair on the routed
database takes next. R16's swaps had left -94.7 ps.

.. code-block:: text

    routed               slow  setup WNS    -29.8 TNS     -1582.8   hold WNS     31.2 TNS        0.0 ps
    routed               fast  setup WNS    223.7 TNS         0.0   hold WNS      6.7 TNS        0.0 ps
    swapped              slow  setup WNS      0.1 TNS         0.0   hold WNS     10.9 TNS        0.0 ps
    swapped              fast  setup WNS    223.7 TNS         0.0   hold WNS     -0.9 TNS       -0.9 ps
    threshold swaps                  1492
    SLVT instances                  27803
    logic instances                304917
    SLVT share                       9.1%

The SLVT share here is the swap stage's own count, before the repair
that follows it; the one that ``make signoff`` reads on the final layout
is ``scripts/check_floorplan.py``'s.

Repair on the routed database
=============================

The repair on the routed database times ``func`` with the hold
exceptions between the clocks lifted and scan enable free, so that shift
hold is timed too (``reports/eco_repair_slack.txt`` and
``reports/eco_repair.txt``). It read +32.4 ps of setup at SS and -14.6 ps
of hold at FF at one endpoint. The slew repair added 53 buffers, with
2,200 nets of setup paths kept from buffering, and the hold repair 4,
which took hold to +22.4 ps at SS and +5.6 ps at FF with setup unchanged.
The nets of the 57 new and 141 moved cells and of 415 neighbouring
cells lost their wires, and 1,413 nets were routed globally again, in
428 s.

.. code-block:: text

    routed               slow  setup WNS     32.4 TNS         0.0   hold WNS     14.2 TNS        0.0 ps
    routed               fast  setup WNS    243.8 TNS         0.0   hold WNS    -14.6 TNS      -14.6 ps
    hold repair          slow  setup WNS     32.4 TNS         0.0   hold WNS     22.4 TNS        0.0 ps
    hold repair          fast  setup WNS    243.8 TNS         0.0   hold WNS      5.6 TNS        0.0 ps

What was not done
=================

The detailed route of the repaired nets (with the ECO route stage of
commit 4d29b76, which also takes up the nets at the main route's last
violations, here none), the final layout, its GDS and views, and
``make signoff`` had not run when this record was written. The SLVT
share of a final layout is still unmeasured.
