# warp_engine

warp_engine is the anisotropic projective warp engine of a surround-view
SoC. One engine renders the ground-plane views of four cameras into one
output canvas: each output pixel is mapped through its view's 3x3
homography, and its footprint in the source image is sampled by 1 to 8
bilinear probes along the major axis, weighted by a Gaussian and
normalized. Two probe lanes read 2x2 texel quads from their own four
256x32 banks, a fill unit loads 32x32 source windows over AXI4, and an
output packer writes the canvas through two 64x256 ping-pong buffers.
Configuration is over APB4. The block is implemented flat on ASAP7 at
1.06 GHz (943 ps) in an L-shaped outline.

![Routed layout](runs/layout.png)

The picture shows run R22 (`runs/r22_tree_stage_density.rst`) after
detailed routing, before the repair on the routed database, drawn by
`scripts/layout_picture.py` from a DEF that OpenROAD's `write_def` wrote
from `5_2_route.odb`: the L with its empty north-east notch, lane 0's
banks on the north edge, lane 1's on the west edge and the two output
buffers in the foot.

## Status

The block is **not signed off**. The RTL was frozen at commit 5805a9b, and
from there on an RTL change needs a reason from a report, a review or a
failing test. Three changes have been made since. In commit 41bb6cd the
dispatcher keeps its two oldest queue entries in registers and counts each
lane's probes itself, and the write manager keeps a registered copy of the
canvas (R16's two worst setup paths). In commit 45acb3c the footprint
unit's stage 24 add selects its upper half by the lower half's carry
(R17's worst path). In commit 73af971 the tile walker brings values
outside the programming rules into range, because five such frames hung
or read past the source buffer (the bench's `outside` run, which failed
before the change).

The latest whole sign-off is that of R16, the frozen RTL with the flow of
commit 151d54e, run by `make signoff` from a clean clone of commit dc367ef.
It ended in SIGNOFF FAIL with 23 checks passed. Setup missed at SS by
94.7 ps in `func_aged`, hold by 17.7 ps at one scan input, and 109 pins
were over the data slew limit at SS. The clock tree check failed on the
routed trunk slew (57.3 ps at FF) and on the tree layers, and the
floorplan check on 59.2% utilization of the L. The open items are listed
in `signoff/pending`.

The flow since then runs on the frozen outline (406.08 x 270.54 um),
places at a density of 0.70, keeps half of a strip along the AXI input
pins free for their hold buffers, rebuilds the scan enable tree by
location, bounds the clock delays at global route by each register's hold
room, delays pclk at its root again before the hold repair so that both
clocks keep one mean latency, caps the routed threshold swaps at an SLVT
share of 27%, and repairs and routes again on the routed database in
every build, where it also routes again the nets at the main route's
last violations.

R22 lays out the RTL of commit 73af971 with the flow of commit 0d57244.
At SS in `func_aged` it reads -21.1 ps (TNS -0.29 ns) after detailed
placement, -21.6 ps (TNS -0.14 ns) at the end of the tree stage, and
-22.8 ps (TNS -0.36 ns) at the end of the stages at global route, which
has no overflow, with hold 16.2 ps short at one endpoint at FF and the
densest tenth of the 10 um bins 79.3% full. Its detailed route ended
after 33 iterations with no router or antenna violation. On the
extracted routes the flow's timing reads -29.8 ps (TNS -1.58 ns), and
1,492 threshold swaps take it to +0.1 ps, with hold 0.9 ps short at one
endpoint at FF and 9.1% of the logic instances SLVT by the swap stage's
count. The repair on the routed database then added 57 cells and took
hold, shift paths included, to +5.6 ps at FF
(`runs/r22_tree_stage_density.rst`). The route of the repaired nets, the
final layout, GDS, views and sign-off of R22 have not run yet, so the
sign-off figures below are R16's, and the SLVT share of a final layout
has not been measured.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics. R16 runs the frozen RTL, and R17 the RTL of
commit 41bb6cd.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | dc367ef, R16 whole sign-off; 45acb3c, `signoff run --only bench` |
| Mean probe count of that run, x100 | 380 to 400 | 390 | dc367ef, R16 whole sign-off |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 506 | dc367ef, R16 whole sign-off |
| Bench runs on RTL | all pass | 16 of 16 items, 12 runs | dc367ef, R16 whole sign-off; 7508c3f, `make test-function` |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 16 of 20 (R16); 30 of 30 / 17 of 20 (7508c3f); survivors and their reasons in `doc/verification.rst` | dc367ef, R16 whole sign-off; 7508c3f, `make test-function` |
| RTL coverage, lines / branches | 90% / 90% | 99.4% / 99.9% (`scripts/coverage.py`); signoff coverage passes | 7508c3f, `make test-coverage`; dc367ef, R16 whole sign-off |
| Netlist matches the RTL (signoff rtl) | pass | pass on the final netlist; 70 of 84,493 points rest on random cycles | dc367ef, R16 whole sign-off |
| Equivalence, gate-level bench, structure, grid, placement, parasitics, corners, power | pass | pass (gate-level bench 24 of 24) | dc367ef, R16 whole sign-off |
| Synthesized instances | planned 250,000 (size bar 375,000) | 245,698; signoff size passes | 73af971, R20 synthesis, `signoff run --only size` |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -43.4 ps after the setup repair, -74.7 ps and TNS -2.90 ns legalized (R16); -101.5 ps and TNS -2.01 ns legalized (R17); -29.0 ps after the setup repair, -56.5 ps and TNS -2.52 ns legalized (R19); +0.2 ps after the setup repair, -23.7 ps and TNS -0.31 ns legalized (R20); +0.04 ps after the setup repair, -21.1 ps and TNS -0.29 ns legalized, at a placement density of 0.70 (R21) | 151d54e, R16; f79dc1a, R17; b5cd975, R19; 0b040d9, R20; 0d57244, R21 |
| Setup WNS at SS, func_aged, end of the tree stage | 0 | -112.2 ps, TNS -9.41 ns (R16); -77.7 ps, TNS -2.20 ns (R17); -57.6 ps, TNS -9.20 ns (R19); -21.5 ps, TNS -0.37 ns (R20); -21.6 ps, TNS -0.14 ns at a placement density of 0.70 (R22) | 151d54e, R16; f79dc1a, R17; b5cd975, R19; 0b040d9, R20; 0d57244, R22 |
| Setup WNS at SS, func_aged, global-route estimate | 0 | -81.4 ps, TNS -2.89 ns after the stage's repairs (R16); -76.5 ps, TNS -0.43 ns (R17); -92.2 ps before the clock delays and -233.9 ps after them, on an AXI read input (R18, outline above the limit); -45.5 ps, TNS -12.0 ns before the stage's repairs, no overflow, and -57.8 ps, TNS -3.25 ns at the end of the hold stage, hold +10.8 ps at FF (R20); -42.0 ps, TNS -7.27 ns before the stage's repairs, no overflow, and -22.8 ps, TNS -0.36 ns at the end of the hold stage, hold -16.2 ps at FF at one endpoint (R22) | 151d54e, R16; f79dc1a, R17; be67799, R18; 0b040d9 and a379e0f, R20; 0d57244, R22 |
| Setup WNS at SS, func_aged, routed and extracted | 0 | -94.7 ps, 71 endpoints, TNS -1.26 ns (after 1,520 threshold swaps); -48.4 ps in func, 5 endpoints (R16); -29.8 ps, TNS -1.58 ns as routed and +0.1 ps after 1,492 threshold swaps, before the repair on the routed database, flow's own timing (R22) | dc367ef, R16 whole sign-off; 0d57244, R22 |
| Hold WNS, routed and extracted | 0 | -17.7 ps at SS in func_aged, -9.9 ps at FF, at one endpoint (the scan input of lane 1's `probe_u[24]`) in every mode (R16); +10.9 ps at SS and -0.9 ps at FF at one endpoint after the threshold swaps, flow's own timing in func_aged; +22.4 ps at SS and +5.6 ps at FF after the repair on the routed database, in func with the shift paths between the clocks, before the route of the repaired nets (R22) | dc367ef, R16 whole sign-off; 0d57244, R22 |
| SLVT share of instances | at most 32% | not measured on a final layout: 9.1% (27,803 of 304,917) after R22's threshold swaps and R16's 9.8% (31,174 of 319,664) were the swap stage's own counts, before the repair that follows it; 4.7% of the logic instances on R20's detailed placement (12,127 of 259,926, `scripts/check_floorplan.py`, which `make signoff` runs on the final layout) and 4.8% on R21's (12,494 of 262,225) | 151d54e, R16; 0b040d9, R20; 0d57244, R21 and R22 |
| Die area of the L's bounding box | 104,000 to 110,000 um2 | 109,860 um2 (406.08 x 270.54 um, frozen) | b5cd975, R19 floorplan |
| Utilization of the L | 54% | 59.2% on the final layout, fillers and decaps aside (`scripts/check_floorplan.py`), over the 5-point tolerance | dc367ef, R16 whole sign-off |
| Scan chains | 12, balanced within one flop | 12 of 2,309 or 2,310 flops, one lockup latch; shift simulation passes on the final netlist, 12 of 12 chains | dc367ef, R16 whole sign-off |
| Clock skew | 80 ps | 79.8 ps worst, every corner and mode (`scripts/check_clock_tree.py`) | dc367ef, R16 whole sign-off |
| Clock slew | 50 ps at every tree pin | 54.5 ps at SS, 57.3 ps at FF, at the H-tree's seventh level (`scripts/check_clock_tree.py`) | dc367ef, R16 whole sign-off |
| Data slew | 100 ps | 109 pins over at SS, 80 at TT and FF, worst 336 ps; no capacitance miss | dc367ef, R16 whole sign-off |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations (flow); sign-off routing passes, 6 of 6 (R16); 0 global-route overflow, detailed route stopped after its second pass with 177,223 router violations (R20); 0 global-route overflow, 0 router and 0 antenna violations after 33 iterations (R22) | 151d54e, R16; dc367ef, R16 whole sign-off; a379e0f, R20; 0d57244, R22 |
| Signals on M1 to M7, power on M8 and M9 | | routed so; 43 of 4,001 leaf clock nets with wire on M6 or M7, 47 of 1,381 trunk nets with a wire piece below M6 away from their pins (`scripts/check_clock_tree.py`) | dc367ef, R16 whole sign-off |
| LVS, macros, sdc, constrained, exceptions, clocks | pass | pass (LVS 7 of 7, macros 11 of 11, sdc 33 of 33, clocks 24 of 24) | dc367ef, R16 whole sign-off |
| Crossings | pass | pass, 8 of 8 | dc367ef, R16 whole sign-off |
| Static IR drop per rail | 2.5% | 1.27% VDD, 1.65% VSS | dc367ef, R16 whole sign-off |
| Power (workload, SS, func) | reported | 131.0 mW | dc367ef, R16 whole sign-off |
| DRC | no class of error beyond a stock block's | pass in the 203 of 1,014 windows drawn (signoff drc) | dc367ef, R16 whole sign-off |

Also measured: the four-state reset check passes (dc367ef, R16 whole sign-off),
`scripts/check_floorplan.py --chains 12 --planned` passes on R20's stitched
DEF (54.7% of the L with the repair allowance, 0b040d9), signoff's early
checks pass on the stitched database (CI runs them on every landing), and the lock check passes in the main
checkout (`signoff run --only lock`), since the clean clone of R16's run
had no lock beside it.

The timing is flat: the block is one level, so no hierarchy script is
needed.

## Using the repository

Tools needed: `signoff` (the sign-off command installed on the machine),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang
front end, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7
kit that the flow installs.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, lock, design, bench and mutants, coverage, the four-state reset check, and the flow through scan stitching with its checks |
| `make synth` | ORFS synthesis into `build/flow/rtl/` |
| `make place` | the project's stages through detailed placement |
| `make global-route`, `make route`, `make route-eco`, `make final`, `make gds`, `make views` | clock trees, routing, threshold swaps, the repair on the routed database, final reports, GDS and views |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) and the final run's reports from the final layout, each read back (`doc/flow.rst`, section 6) |
| `make signoff` | the sign-off run and, beside it, the project's own checks on the final layout (`SIGNOFF_FLAGS` passes --record; run whole on R16) |
| `make scan-shift` | random bits through every chain of the stitched netlist (Icarus) |
| `python3 scripts/coverage.py` | RTL line and branch coverage over every bench run |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases/` |
| `scripts/reset_xcheck.sh` | four-state reset simulation in Icarus |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification, floorplan and clocking |
| `doc/interface.rst` | ports, registers, arithmetic, resets |
| `doc/microarchitecture.rst` | units and their handshakes |
| `doc/design_review.rst` | review findings and the test of each |
| `doc/verification.rst` | test plan |
| `doc/model.rst` | reference model and cases |
| `doc/flow.rst` | implementation stages |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | run table and run records |
