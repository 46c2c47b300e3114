.. ------------------------------------------------------------------
.. r18_density_carry_select.rst
.. Placement density, carry-select add and scan enable tree
.. ------------------------------------------------------------------

=========================================================
R18 Placement density, carry-select add, scan enable tree
=========================================================

R18 and R19 run the RTL of commit 45acb3c. Against R17 they change the
following, each for a cause that R16's sign-off or R17's reports showed.

* The 28-bit add of the footprint unit's stage 24 selects its upper half
  by the lower half's carry (commit 45acb3c).
* Global placement targets a density of 0.85 instead of 0.65 (commit
  be67799).
* The scan enable tree is rebuilt by location after placement, and every
  electrical repair after placement runs with ``scan_en`` free (commit
  b53ad97).
* The trunk slew target of the tree stage is 40 ps, derived from R16's
  routed slew (commit b53ad97).
* Clock delays at global route stay within the hold room of the
  register's data inputs (commit f126ed8).
* The repair and route on the routed database run in the chain to the
  final layout, and route only what the repair changed (commit 070119a).

R18 ran with the die that the floorplan computed from the new netlist,
407.16 x 271.08 um (110,373 um2), which is above the specification's die
area limit of 110,000 um2. Commit b5cd975 freezes the outline at
406.08 x 270.54 um, and R19 repeats the run on it. R18 went on through
the tree stage and global route as an early look at the same flow.

Footprint unit
==============

R17's failing endpoints were all in the footprint unit. Its registers lay
from x = 79 to 337 um (10th to 90th percentile), and the unit's pipeline
ran from the inner corner west to x = 60 um (stage 22), back east through
stage 24 (x = 238 um) and the foot (stages 25 to 27, x = 306 to 318 um) to
stage 33 at x = 382 um, and back again to its consumers at x = 200 to
250 um. The two worst paths had a register far from the logic before it.

* ``s23_d_high_sum`` to ``s24_d[33]`` (-101.5 ps after detailed
  placement). The add mapped to a prefix network followed by a ripple of
  13 ``MAJx2``, whose logic alone arrived at 840.8 ps against 881.0 ps
  required. The register lay 36.3 um from the cell before it and 138.9 um
  from the start of the path.
* ``s33_minor_length`` to ``n_pipe[17][1]`` (-53.9 ps there, -76.5 ps at
  global route). Seven buffers carried the last 135.9 um.

Global placement pulled the unit's last stages into the foot because at a
target density of 0.65 the placer spreads cells into every free bin, and
the foot was nearly empty. Global placements of the same netlist at 0.65,
0.75 and 0.85 are compared below. Each was followed by the electrical
repair alone, with ideal clocks, at SS in ``func_aged``.

=========================================== ========== ========== ==========
Global placement trial                      0.65       0.75       0.85
=========================================== ========== ========== ==========
Half-perimeter wire length (relative)       1.00       0.93       0.88
``s33_minor_length``, median x              384.1 um   358.1 um   329.2 um
Footprint unit, worst and total slack       -435 ps,   -388 ps,   -375 ps,
                                            -206 ns    -176 ns    -140 ns
Fill unit, worst and total slack            -53 ps,    -217 ps,   -165 ps,
                                            -0.6 ns    -152 ns    -41 ns
All units, total slack                      -324 ns    -414 ns    -278 ns
=========================================== ========== ========== ==========

The trial at 0.85 was carried through the repair after placement at five
threads. It ended at -25.1 ps with one failing endpoint, where R17 had
ended at -81.3 ps with five. A run at 0.75 and eight threads was still in
its first setup repair after 38 minutes and was stopped. R18 then ran at
0.85 and repeated the trial's figures exactly.

The two endpoints of R17 after detailed placement are given below.

=================================== ============================ ============================
Endpoint                            R17                          R18
=================================== ============================ ============================
``s24_d[33]``                       -101.5 ps, 27 cells,         +4.1 ps, 21 cells,
                                    start 138.9 um away,         start 4.3 um away,
                                    last cell 36.3 um away       last cell 36.0 um away
``n_pipe[17][1]``                   -53.9 ps, 31 cells,          +41.3 ps, 24 cells,
                                    start 135.9 um away,         start 58.5 um away,
                                    last cell 16.3 um away       last cell 26.9 um away
=================================== ============================ ============================

The unit's registers now lie from x = 126 to 282 um and y = 108 to 171 um
(10th to 90th percentile), against 79 to 337 um and 98 to 189 um in R17.

Timing-driven global placement was tried once more, at four threads, with
its weights renewed at overflows of 0.49, 0.29 and 0.15. Its first
renewal ran the resizer's ``repair_design`` over the whole netlist in 6
minutes (14,440 buffers), and the rebuffering of every driver that
follows it had not ended after 35 minutes, so the trial was stopped.

Placement
=========

The repair after placement added 11,270 buffers for slew and gave 4,246
cells their SLVT flavor, and detailed placement moved cells by 0.3 um on
average and 18.4 um at most.

============================= ===================== =====================
Step at SS, ``func_aged``     R17                   R18
============================= ===================== =====================
Electrical repair             n/r                   -450.2 ps, -278 ns
Setup repair after placement  -81.3 ps, 5 ep        -25.1 ps, 1 ep
Detailed placement            -101.5 ps, -2.01 ns   -62.0 ps, -3.12 ns
============================= ===================== =====================

The worst path after detailed placement runs in lane 0, from
``window_left_before[1]``, a probe register loaded from the dispatcher
and placed at (114, 98) um beside it, through 35 cells to
``bank_address[25]`` at the lane's banks, 185 um away. The footprint
unit's worst is -23.9 ps.

Scan enable tree
================

``scan_stitch.tcl`` replaced the 902 name-grouped buffers with 1,748 leaf
and 110 trunk buffers, each feeding at most 16 pins
(``reports/scan_enable.txt``). The leaf nets span 7.5 um at the median
and 59.3 um at worst.

On R16's layout the worst slew net in the dispatcher's storage,
``scan_enable_leaf_319_net``, had pins across 51 um in x and 2 um in y,
and its global route already held guides along about 122 um of M3 and
68 um of M2, so the detour was the global router's. Guides over a 65 x 25 um window
of the dispatcher's storage cover 25,073 um2 on M2, 19,981 on M3 and
10,645 on M4, against 16,897, 9,597 and 2,140 um2 over a window of the
same size at x = 150 to 215 um, y = 200 to 225 um, in the west leg. The storage is a dense block of flops and read
multiplexers, so its horizontal layers are crowded and a net that timing
does not favour is sent round. The tree by location gives such nets a
few um each.

Repair on the routed database
=============================

The new repair stage ran on R16's routed database (``5_3_eco.odb``) as a
trial, at three threads. It found 149 slew misses at its 10 ps margin,
added 112 slew buffers and 2 hold buffers, and took hold at SS from
-15.6 to +21.1 ps and at FF from -8.9 to +5.9 ps, with setup unchanged
(-48.4 ps at SS in ``func``). Legalization moved 629 cells, and with their
neighbours 4,303 nets lost their wires. The route stage then stopped in
its first pass with DRT-1231 on the SE pin of ``u_footprint.v_pipe[8]``,
a net that the repair had not touched. The stage took up the nets within
2 um of the changes and the named cell, and its second route was in its
first pass (20% with 17,982 violations, 31.6 GB, at four threads) when it
was stopped to free the machine for R19. Whether the route converges, and
its setup cost, are still to be measured.

R19 on the frozen outline
=========================

R19 runs commit b5cd975 from the floorplan on, in a build folder of its
own at the flow's thread counts. Its placement differs from R18's only
through the 1.08 um smaller die.

============================= ===================== ===================== =====================
Step at SS, ``func_aged``     R17                   R18                   R19
============================= ===================== ===================== =====================
Setup repair after placement  -81.3 ps, 5 ep        -25.1 ps, 1 ep        -29.0 ps, 1 ep
Detailed placement            -101.5 ps, -2.01 ns   -62.0 ps, -3.12 ns    -56.5 ps, -2.52 ns
Tree built                    -127.4 ps, -28.6 ns   -106.6 ps, -49.3 ns   n/r
Tree stage, legalized         -77.7 ps, -2.20 ns    -47.4 ps, -9.36 ns    -57.6 ps, -9.20 ns
============================= ===================== ===================== =====================

On R19's detailed placement ``s24_d[33]`` has +47.0 ps (its start 21.0 um
away, the cell before it 15.6 um) and ``n_pipe[17][1]`` +40.9 ps (start
59.2 um away). The tree stage of R19 reports a mean ``clk`` latency of
427.3 ps at SS with 26.5 ps of skew, and its worst estimated clock slew is
54.0 ps, at the input of a ``pclk`` trunk buffer, above the 40 ps target.

Growth by stage
===============

The slack files now count the cells after each step. In R18's tree stage
the cell area went from 35,317 um2 with the tree built to 36,002 um2 after
the electrical repair (6,698 buffers), 37,356 um2 after hold repair
(18,586 hold buffers, 1,354 um2) and 37,393 um2 at the end, 14.1% over
the scan netlist's 32,782 um2. At global route the electrical repair
added 5,781 buffers for 3,989 slew misses (R17: 4,941 for 2,975), and the
cell area reached 38,231 um2 after the clock delays, 16.6% over the scan
netlist, against the 22% that the outline allows.

Global route of R18
===================

R18's global route had no overflow. Its wire length was 2.06 m against
R17's 2.16 m, and the usage of the routing resources 21.8% against
23.4%. Its slack file is compared below with R17's at SS in
``func_aged``.

============================= ===================== =====================
Step at global route          R17                   R18
============================= ===================== =====================
Global route                  -85.9 ps, -10.2 ns    -45.0 ps, -15.7 ns
Electrical repair             -85.9 ps, -15.8 ns    -89.4 ps, -27.7 ns
Setup repair                  -90.6 ps, -3.27 ns    -47.7 ps, -2.34 ns
Legalized                     -91.8 ps, -5.51 ns    -67.8 ps, -9.08 ns
Second electrical repair      -91.8 ps, -6.49 ns    -77.3 ps, -14.9 ns
Legalized                     -91.8 ps, -6.75 ns    -92.2 ps, -20.0 ns
Clock delays                  -76.5 ps, -0.43 ns    -233.9 ps, -17.3 ns
============================= ===================== =====================

Legalization at the higher density costs setup at each step (20 and
15 ps here), where it cost R17 1 ps. The clock delay stage placed 1,884
delays in three rounds and held 698 registers back by their hold room,
but the worst path after it is an AXI read data input. In that session
the port budgets count from ``u_footprint.s31_a_u[1]``, the register
that ``at_mean_arrival`` takes for the mean arrival, whose clock arrives
at 539.0 ps at SS. The path from ``axi_rd_rdata[75]`` to
``u_read.skid_data[0][75]`` then carries six hold buffers of the tree
stage (BUFx2, 59 to 104 ps each at SS) and arrives at 1,574.5 ps, 233.9
ps late. The clock delay report gives that register -42.0 ps before the first
round, -138.7 ps before the second and -223.8 ps before the third, and
its own clock was not delayed (no room). Hold buffers on the AXI inputs
are not new: R16's final layout had four or five on 252 of its 317 AXI
and APB inputs, and R18's tree stage put four to six on 255. What differs
is where they stand: from the pin to the first cell that is not a
buffer, the chain of ``axi_rd_rdata[75]`` runs 217.4 um (Manhattan, cell
to cell) here against 42.0 um on R16's final layout, and that of
``axi_wr_bresp[0]`` 122.0 um against 3.7 um, while ``axi_rd_rdata[10]``
and ``[200]`` run 22.8 to 42.3 um in both. Their chain on ``axi_rd_rdata[75]`` runs back and
forth between x = 100 to 112 um and x = 125 to 130 um, so that each BUFx2
drives 12 to 30 um of wire, and the legalization of the clock delay
rounds moved four of them a further 8 to 12 um west (7.8 to 12.4 um). At a placement
density of 0.85 the free sites near the pins are few, so the cells added
after placement (hold buffers, clock delays, repair buffers) are pushed
away from the pins they serve. The next run must leave room beside the
port registers and the pins for the hold buffers of their inputs, and the
clock delay rounds must not displace the cells of failing port paths.
R19's global route will show the same stage on the frozen outline.

The hold stage then found 4,345 endpoints short of its 15 ps margin
(R17: 5,122) and placed 9,080 hold buffers (R17: 9,390), for hold of
+35.2 ps at SS and +15.0 ps at FF before legalization. The bound on the
clock delays therefore saved few hold buffers at global route. With them
the cell area reached 38,893 um2, 18.6% over the scan netlist.

What was not done
=================

R19's global route was running when the work stopped, and neither run
was routed in detail. The repair and route on the routed database have
run only as the trial on R16's database described above, without a
finished route.
