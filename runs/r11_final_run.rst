.. ------------------------------------------------------------------
.. r11_final_run.rst
.. Frozen RTL through the whole flow, up to detailed routing
.. ------------------------------------------------------------------

==============================================
R11 Frozen RTL through the whole flow
==============================================

R11 builds the frozen RTL of commit 5805a9b from an empty flow folder, by
``make final gds views``, with the narrow M8 straps, the skew trim and the
resistance-aware global route. The stages up to the clock trees ran with
the flow of commit 6e6b6ab, which they share with commit 11de60d, and the
global route stages with that of commit 88cd91e. The stages finished so
far give the figures below. Setup is at SS in ``func_aged``.

================================== ====================
Figure                             R11
================================== ====================
Synthesized instances              244,371
Instances after detailed placement 272,478
Utilization of the L               53.7%
LVT, RVT, SLVT share               87.2%, 6.0%, 6.8%
Setup WNS, TNS, placed             -40.6 ps, -1.04 ns
Scan chains                        12 of 2,309 or 2,310 flops, one lockup latch
clk skew at SS, tree estimate      27.2 ps (588 pads)
pclk skew at SS, tree estimate     59.8 ps
clk minus pclk mean latency        250.7 ps before, -3.0 ps after 12 buffers
Setup after the tree               -167.1 ps, -50.1 ns
Setup after repair                 -80.5 ps, -4.3 ns
Setup and hold, tree stage end     -102.5 ps, -11.2 ns; hold -40.9 ps SS, -43.5 ps FF
================================== ====================

The tree stage took 88 minutes, setup repair 49 and hold repair 22 of
them, and hold repair inserted 15,872 buffers. The slew repair after hold
repair and the legalization that follows cost 22 ps of setup, which the
global route stage repairs again.

``scripts/check_floorplan.py --chains 12`` passes on the placed DEF with
no failure.

Global route
============

The global route of commit fda704b took 22 minutes at eight threads and
ended with no overflow. The most critical 30% of the nets were routed
resistance-aware. The layers were used as follows.

::

  M2             1888490        924302           48.94%
  M3             2620736        970189           37.02%
  M4             1991645        649209           32.60%
  M5             2005298        166824            8.32%
  M6             1446960        273378           18.89%
  M7             1470675         80295            5.46%

On the routed estimate setup read -103.9 ps (TNS -20.5 ns) at SS, and hold
-42.7 ps at SS and -45.7 ps at FF (TNS -23.5 ns at FF), almost all of it
on scan paths into SI pins.

The worst setup path runs from lane 0's column limit register through the
window clamp's comparison (a chain of ten MAJ cells) to bit 24 of a bank
address register at the bank's pins. The comparison lies near (85, 105)
um, beside the lane's probe registers, and the address register near
(129, 247) um, beside the bank on the north edge. The last 160 um of the
path are 11 repeaters, 278 ps of the path's 944 ps of data delay. The
lane's L1 logic is drawn toward the dispatcher at the centre of the L
rather than to its banks. The global placement is not timing-driven.

The repairs were first tried from the routes written out and read back in
new sessions, since R10's slew repair had stalled right after the route.
Read back, slew repair took 14 minutes at four threads and left 36 of 751
slew violations, and hold repair alone took 11 minutes, placed about 6,200
buffers and left 15.0 ps of hold slack. Setup repair in the session of
the route reached -56.9 ps within 200 iterations and a total of -9.3 ns
over the endpoints after 1,180.

The stage as first committed ran slew repair with its 20% margin (5,066
buffers in 2,595 nets, 558 cells resized), which moved setup from -103.9
to -108.3 ps and its TNS from -20.5 to -35.9 ns. Setup repair then reached
-72.2 ps and -7.1 ns. Its limit of 1,250 iterations was not held, since
the installed OpenROAD does not count iterations across endpoints, and it
ran for about 45 minutes. Each repair was followed by a legalization and
an incremental route. After these, hold repair placed fewer than 100
buffers a minute (958 in its first ten minutes or more), and stack samples
showed each of its updates running the router's overflow check over the
whole grid (``FastRouteCore::getOverflow3D``, ``check2DEdgesUsage``). The
stage was stopped after 1,019 hold buffers. It now repairs slew, setup and hold in turn and legalizes and
routes the moved cells once, at the end (commit 88cd91e).

That stage ran from the same routes in 131 minutes at eight threads, with
the figures below (``reports/grt_slack.txt``). Slew repair took setup TNS
to -28.4 ns, setup repair then reached -92.2 ps and -3.6 ns, and hold
repair, which took 68 minutes, left one endpoint at -9.2 ps at FF. The
final legalization and reroute of the moved cells improved the worst
setup path and cost 2.0 ns of TNS.

================== ============== ============= ============= ============
Step               Setup WNS, SS  Setup TNS, SS Hold WNS, SS  Hold WNS, FF
================== ============== ============= ============= ============
Global route       -103.9 ps      -20.5 ns      -42.7 ps      -45.7 ps
Slew repair        -103.9 ps      -28.4 ns      -42.7 ps      -45.7 ps
Setup repair       -92.2 ps       -3.6 ns       -42.7 ps      -45.7 ps
Hold repair        -92.0 ps       -4.4 ns       16.4 ps       -9.2 ps
Legalized          -64.7 ps       -6.3 ns       15.1 ps       -10.3 ps
================== ============== ============= ============= ============

The database then holds 314,964 instances, 27,745 of them hold buffers
(about 11,900 from this stage), with 9.9% SLVT, 75.0% LVT and 15.1% RVT.
896 leaf clock nets had guides above M5 moved down, and none is left
there. check_antennas found no violation.

Hold repair in this arrangement placed about 175 buffers a minute, against
about 550 in the fresh session of the trial, where it also needed only
about 6,200, since setup repair had not run before it. A session of its
own for hold repair is the next change to this stage.

Detailed routing of this database was started at twelve threads. Its
first pass left 98,570 violations (70,511 on R07), and it was stopped in
its second pass, since the session could not reach the GDS and sign-off.
The threshold swaps, the GDS, the views and ``make signoff`` have not run.
Hold repair now has a stage and a session of its own (``grt_hold.tcl``,
commit 2776bc1), so the next ``make`` runs the global route repairs again
from R11's routes. ``grt_hold.tcl`` alone was tried on R11's routes with
no slew or setup repair before it, at three threads: hold repair,
legalization and rerouting took 14 minutes and left 11.9 ps of hold slack
at FF and 36.4 ps at SS, with setup at -109.7 ps. It lowered the guides of
901 leaf clock nets and found no antenna violation. The two stages have
not yet run in sequence.
