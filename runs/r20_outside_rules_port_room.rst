.. ------------------------------------------------------------------
.. r20_outside_rules_port_room.rst
.. Values outside the rules, SLVT cap and room at the AXI pins
.. ------------------------------------------------------------------

===============================================================
R20 Values outside the rules, SLVT cap and room at the AXI pins
===============================================================

R20 runs the RTL of commit 73af971 with the flow of commit 0b040d9 from
synthesis on, in an empty build folder at the flow's thread counts. Its
hold stage at global route ran with the flow of commit a379e0f, which
delays pclk at its root again before the hold repair (see below). Against
R19 it has three changes.

* The walker brings values outside the programming rules into range
  (commit 73af971). Five such frames had hung or read past the source
  buffer, as described below.
* The threshold swaps on the routed database stop at the flow's SLVT cap
  of 27%, and the floorplan check counts the SLVT share of the layout it
  reads (commit 41cb602).
* Global placement keeps half of a strip along the AXI input pins free for
  their hold buffers (commit 0b040d9).

Values outside the programming rules
====================================

The interface specification promises that a frame started with a value
outside its rules still ends with one done and never reads or writes
outside the programmed buffers. Five frames broke that promise on the RTL
of commit a19816d. Each is now a frame of the bench's ``outside`` run,
and each failed there before the change:

=============================== =========================================== ==========================================
Frame                           Cause                                       Seen before the change
=============================== =========================================== ==========================================
TW_LOG2 of 6 or 7               the packer's 5-bit last column wrapped to   no done, 32 of 64 pixels written
                                31 and the write manager's row length to 0
TH_LOG2 of 7                    the packer's and write manager's 6-bit      no done, 64 of 128 pixels written
                                last row wrapped to 63
Source 63 texels wide           the clamp to SRC_WIDTH - 32 gave an odd     no done
                                origin, a fill beat held no texel, and the
                                fill unit took that empty job for its
                                end-of-command marker
Source 20 rows high             SRC_HEIGHT - 32 wrapped in 13 bits, so the  a burst 64 bytes past the buffer
                                origin was not clamped and 32 rows were
                                read
Source 20 texels wide, or a     every row was read as 32 texels, whatever   a burst 32 bytes past the buffer
stride below 4 x width          the width and stride
=============================== =========================================== ==========================================

The walker now cuts TW_LOG2 to 5 and TH_LOG2 to at most 64 rows and 512
pixels where it loads a view, and every later unit takes the tile shape
from it. It clamps the origin to the columns that both SRC_WIDTH and the
stride hold, rounded down to even, and does not read a source that cannot
hold a window. The fill unit forms no job from a beat with nothing to
store. In-rule frames are unchanged: the bench's figures stay at 548 and
506 pixels per 1000 cycles.

The mutant check then left one new survivor in its whole draw, bit 11 of
the walker's SRC_WIDTH held at 1, which lets the window pass the image's
right edge on a padded row with no change to any pixel. The monitor now
holds every read beat of an in-rule view to the image's columns, and with
that the edges and far runs catch the mutant. ``signoff run --only
design,bench,mutants`` on commit 9e96760: bench 16 of 16 items, mutants
30 of 30 and 17 of 20 control (survivors 95, 110 and 113, as before).

SLVT share
==========

``scripts/check_floorplan.py`` counts the SLVT cells among the logic
instances (taps, fillers and decaps left out) and fails above 32%. On R20's
detailed placement it reads 4.7% (12,127 of 259,926). A copy of that DEF
with every LVT cell renamed to its SLVT twin failed the check at 97.8%.

Placement
=========

The synthesized netlist has 245,698 cells, and the scan netlist 32,741 um2
of cells. The floorplan would now plan a die 271.08 um high, and keeps the
frozen 270.54 um. Global placement reported the strip as below.

.. code-block:: text

    port room: x 99.7 to 397.7 um, y 2.2 to 10.2 um, density 50%

============================= ===================== =====================
Step at SS, ``func_aged``     R19                   R20
============================= ===================== =====================
Setup repair after placement  -29.0 ps, 1 ep        +0.2 ps
Detailed placement            -56.5 ps, -2.52 ns    -23.7 ps, -0.31 ns
============================= ===================== =====================

The worst path after detailed placement runs in lane 0, from
``probe_u[9]`` through a ripple of 12 ``MAJx2`` and three wire buffers to
``bank_address[26]`` at the lane's banks.

Tree stage
==========

The tree stage's slack file is compared below with R19's at SS in
``func_aged``.

============================= ===================== =====================
Step at SS, ``func_aged``     R19                   R20
============================= ===================== =====================
Tree built                    n/r                   -145.9 ps, -31.6 ns
Setup repair                  n/r                   -39.8 ps, -0.64 ns
Tree stage, legalized         -57.6 ps, -9.20 ns    -21.5 ps, -0.37 ns
============================= ===================== =====================

With the tree built, the worst endpoint was the enable of lane 0's clock
gate, whose clock arrives early at the top of the tree. Hold repair found
18,063 endpoints and placed 19,342 hold buffers, and left -27.0 ps at SS
and -26.7 ps at FF for the hold stage at global route. The cell area grew
from 35,318 um2 with the tree built to 37,427 um2 at the end of the stage.
The tree report (``reports/cts_tree.txt``) gives the following.

.. code-block:: text

    worst clock slew                 43.5 ps  clkbuf_sram_4/Y
    clk    slow  sinks  25874  latency  423.9 to  453.0, mean  441.5  skew  29.2 ps
    pclk   slow  sinks   2117  latency  416.6 to  466.0, mean  442.9  skew  49.4 ps

The worst estimated clock slew is 43.5 ps, against R19's 54.0 ps at a
``pclk`` trunk buffer. From each AXI input pin to the first cell that is
not a buffer, the chain of hold and port buffers now runs 9.1 um at the
median and 13.2 um at the 90th percentile (266 inputs, Manhattan, cell to
cell, on ``4_1_cts.odb``). The longest is ``axi_wr_bresp[1]``, 157.3 um
through three buffers. The chain of ``axi_rd_rdata[75]``, which ran
217.4 um in R18 at global route, runs 8.1 um through its six buffers.

Global route
============

Pin access took over 30 minutes. The global router then ran 25 extra
iterations to remove overflow (``GRT-0101``), which R16 to R18 had not
recorded, and ended with none. Its wire length is 2.06 m and the usage of
the routing resources 21.8%, as in R18. The densest 20 um bins of the
tree stage's placement lie in the west leg at x = 20 to 100 um, y = 100
to 160 um, with cells covering 91 to 96% of the bin, while the strip along
the AXI pins holds 23%.

.. code-block:: text

    M2             2104691        768140           36.50%             0 /  0 /  0
    M3             2889217        888413           30.75%             0 /  0 /  0
    Total         12599089       2748181           21.81%             0 /  0 /  0
    Global routing runtime = 00:43:57

============================= ===================== =====================
Step at SS, ``func_aged``     R18                   R20
============================= ===================== =====================
Global route                  -45.0 ps, -15.7 ns    -45.5 ps, -12.0 ns
============================= ===================== =====================

Hold reads -29.0 ps at SS and -28.4 ps at FF on the global routes, before
the hold stage.

Repairs at global route
=======================

The three repair stages at global route ran in sessions of their own.
Their slack file (``reports/grt_slack.txt``) gives the steps below at SS
in ``func_aged``, with hold at SS and FF.

=============================== ===================== ================= ==========
Step                            Setup WNS, TNS        Hold SS, FF (ps)  Area (um2)
=============================== ===================== ================= ==========
Global route                    -45.5 ps, -12.0 ns    -29.0, -28.4      37,427
Slew repair                     -73.9 ps, -26.4 ns    -29.0, -28.4      38,019
Setup repair                    -24.9 ps, -0.12 ns    -29.0, -28.4      38,038
Legalized, routed again         -57.4 ps, -4.90 ns    -27.2, -27.0      38,038
Second slew repair              -57.9 ps, -6.60 ns    -27.1, -27.0      38,125
Legalized, routed again         -83.1 ps, -10.05 ns   -27.1, -27.0      38,125
Clock delays                    -58.9 ps, -2.33 ns    -27.5, -33.2      38,224
Hold repair                     -58.9 ps, -2.42 ns    +34.7, +15.0      38,913
=============================== ===================== ================= ==========

The first slew repair found 4,056 pins over the limit on the global
routes, resized 1,654 cells and inserted 5,836 buffers, and the second
found 607 and inserted 975. The clock delay step placed 1,361 buffers in
three rounds and held back 652 registers for their hold room. Hold repair
found 4,568 endpoints and inserted 9,459 buffers, which took the hold
buffers from 19,342 to 28,801.

Each legalization after a repair cost between 25 and 33 ps. After the
legalization that follows the hold repair, cells had moved 190,219 um in
all (24.3 um at most) and the half-perimeter wire length had grown 17%.

.. code-block:: text

    total displacement     190218.7 u
    max displacement           24.3 u
    delta HPWL                   17 %

The two worst paths after the first legalization were read from
``5_1_grt_setup.odb`` in a separate session (565 endpoints below zero).
The worst runs from the walker's ``fp_req[18]`` through a decode with
fanouts of 7 and 10 and two wire buffers to the footprint unit's
``s1_w_sum[13]``, at -57.4 ps. Its launch clock arrives at 475.8 ps and
its capture clock at 403.9 ps. The second runs from the reorder buffer's
``out_valid`` through six wire buffers and an ``AND4x1`` with a 150 ps
output slew to the packer's ``assembly[2][14]``, at -55.8 ps, with clock
arrivals of 499.7 and 407.0 ps.

Full route after the hold repair
================================

Commit f6dfb5c made the hold stage legalize the hold buffers and route
every net again with the first route's options. Pin access took 29.5
minutes. The global router then ran sets of 50 extra iterations, and
between the sets it took the rule off 82 clock nets (``GRT-0273``). It
had not converged after 4 h 24 min, when the work stopped.

.. code-block:: text

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_27__leaf_u_cfg_cdc.u_capture_gate.u_icg_buffer_net
    [INFO GRT-0102] Start extra iteration 27/50

Of the 632 endpoints that the hold repair's log names, one every ten
iterations, 597 are D pins of ``u_cfg_cdc.active_views``, the capture
registers of the view descriptors in the crossing from ``pclk``. The clock
arrivals were read from ``5_1_grt_skew.odb`` in a separate session, with
the parasitics estimated from placement and the ``shift`` constraints,
their case value moved to the scan flops' SE pins as sign-off times that
mode. The latencies in ps are given below.

============================== ========= ========= ========= =========
Registers                      Count     SS mean   FF mean   FF range
============================== ========= ========= ========= =========
clk, capture registers         1,990     498.3     361.9     351 - 375
clk, all others                23,884    519.8     381.6     340 - 454
pclk, descriptors              1,940     453.7     309.9     292 - 317
pclk, all others               177       440.6     299.6     291 - 317
============================== ========= ========= ========= =========

The tree stage had left both clocks at a mean of 442 ps at SS. The clock
delays and repairs since then made clk's mean 67 ps later than pclk's.
In ``shift`` the descriptor ``views[211]`` reached its capture register
``active_views[211]`` 91.3 ps short of hold at FF, its launch clock
arriving at 273.1 ps and its capture clock at 393.6 ps. With that SDC,
1,940 of the 3,571 endpoints below the 15 ps hold margin at FF were
capture registers.

The hold stage now adds buffers at the ``pclk`` root again until the
means agree, as the tree stage does. A uniform delay at the root leaves
the skew of ``pclk`` and the port budgets, which count from a register's
clock pin, as they were. The buffers are legalized and routed with the
hold buffers, since the hold repair stopped with ``EST-0104`` after an
incremental global route in a first try. The stage routes the moved
cells' nets incrementally again.

=============================== ===================== =====================
Hold stage                      f6dfb5c               a379e0f
=============================== ===================== =====================
clk less pclk mean latency, SS  not measured          65.4 ps, then 2.4 ps
pclk delay buffers              0                     3
Endpoints short of hold         4,568                 2,892
Hold buffers placed             9,459                 4,233
Legalization, total move        190,219 um            31,198 um
Legalization, HPWL growth       17%                   2%
Cell area after the repair      38,913 um2            38,534 um2
Legalized, routed again         not reached           -57.8 ps, -3.25 ns
Hold at SS, FF after that       not reached           +34.7, +10.8 ps
=============================== ===================== =====================

The stage's own measurement (``reports/grt.txt``) read a gap of 65.4 ps
before its buffers, against 67 ps in the separate session, which counted
the SRAM clock pins too. The incremental route of the moved cells' nets
took about 10 minutes, wrote no congestion report and printed no
overflow, and the stage ran 22 minutes from the pclk delays to the end of
that route. Setup at SS ends the stage at -57.8 ps (TNS -3.25 ns) in
``func_aged``, 1.1 ps better than before the hold repair, and the worst
hold is +10.8 ps at FF, below the 15 ps margin after the legalization.
No leaf net kept a guide above M5 and no antenna violation was found.

Detailed route
==============

The detailed route of the hold stage's database ran at 14 threads. Pin
access took 22 min, and the first pass 1 h 14 min, which left 343,961
violations, most of them end-of-line keep-out and shorts on M2 to M4,
with 1.75 m of wire. The second pass took 1 h 11 min and left 177,223.
The route was stopped early in the third pass, because R16 (placement density 0.65) had 26,684 left after its
second pass and routed clean after its fourteenth, and R15 had stalled
at 4,492 from 28,631 at the same point.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 343961.
    Short                0      2  53534   3528  29712    575  14046    290   2161     36    691     20     81
    eolKeepOut           0      0  62919      0  34697      0  33859      0   6825      0    800      0    129
    [INFO DRT-0199]   Number of violations = 177223.

The global route had no overflow, so the cause was sought in the
placement. The cell area in each 10 um bin was read against the row area
under it, in R20's databases after detailed placement and after the hold
stage. The placement density of 0.85 packs the logic near its target, and
the tree and the repairs then add about ten points in the densest bins,
which the global router's track model does not see but pin access on M2
and M3 does.

====================================== ===================== =====================
Bins of 10 um (760 of them)            Detailed placement    Hold stage
====================================== ===================== =====================
Density at the 90th percentile         82.7%                 92.8%
Largest density                        93.0%                 99.8%
Bins over 85%                          46                    250
====================================== ===================== =====================

The next run (R21) places at a density of 0.70, so that the densest bins
stay near 80% at routing, and the flow reports the bin density at the end
of detailed placement and with every slack line from the tree stage on.

What was not done
=================

No figure of R20 comes from a routed or extracted layout. The repair and
route on the routed database, the GDS, the views and sign-off have not
run, and the SLVT share of R20's final layout is not measured. The bin
densities were read by a script outside the flow, whose procedure the
flow now carries.
