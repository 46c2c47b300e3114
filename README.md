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

The picture shows run R11 (`runs/r11_final_run.rst`), the frozen RTL after
detailed routing, drawn by `scripts/layout_picture.py` from the final DEF:
the L with its empty north-east notch, lane 0's banks on the north edge,
lane 1's on the west edge and the two output buffers in the foot.

## Status

The block is **not signed off**. The RTL is frozen at commit 5805a9b: from
there on, an RTL change needs a reason from a report, a review or a failing
test. The final run of the frozen RTL (R11) has reached the GDS and the
views, and a whole `make signoff` has run on it with the configuration of
commit 19d71b8. Sign-off ended in SIGNOFF FAIL: 24 checks passed, among
them LVS, DRC, routing, crossings, clocks and power. Three checks are
open. The slack check finds setup missing by 76.4 ps at SS in `func_aged`
(101 endpoints) and hold missing in `shift` at up to 1,869 endpoints, by
39.9 ps at worst. The electrical check finds 650 pins over the data slew
limit at SS, and the size check a synthesized netlist about five times the
planned size. Two checks failed. Static IR drop reads 2.57% on VDD and
2.88% on VSS against 2.5%, at 23 cells beside an output buffer's halo,
and the record check failed on a stale pending row, since removed. The
misses are listed in `signoff/pending`.

A repair of slew and shift hold on the routed database (runs R12 and R13)
made the layout worse. Routed again in full (R13), it missed setup at SS by
419 ps, because the repair's incremental global route had sent the changed
nets on long detours, so it stays outside the flow to the final layout.

The flow at this commit differs from R11's from the power grid on, and no
run has yet gone through it to the GDS. The power grid places M5 straps
beside the macro halos, except on a macro's pin edge, and a probe of the
straps on R11's layout read 0.94% on VDD and 2.24% on VSS (run R13). The
hold repair at global route times the shift paths between the clocks. The
setup repair at global route no longer removes buffers, since that undid
the slew repair and left most of R11's 650 slew misses, and a new stage
repairs slew once more and gives a later clock to registers that miss
setup while their outputs have slack. R15 took these stages to the end of
global route, where the estimate read -107.7 ps at SS in `func_aged` (TNS
-5.06 ns, against R11's -7.0 ns), with hold met (9.0 ps at FF). Its
detailed route did not converge, with 4,492 violations left in the
seventh pass, most of them in the packer channel, where straps beside both
pin edges took the pin wires' tracks. Those straps are now left out, and
the clock trunk now has a buffer every 40 um instead of every 20 um. On
R15's placement that cut the mean insertion delay of `clk` from 514 to
420 ps at SS, and the worst setup path with the tree built from -178.9 to
-133.5 ps, since the derates take about 14% of the unshared part of the
tree. R16 ran the flow with both changes from the floorplan to the end of
global route, where the estimate read -81.4 ps at SS in `func_aged` (TNS
-2.89 ns), with hold missing by 12.6 ps at one endpoint. Its detailed
route converged in 15 passes with no violation, where R15's had stopped
with 4,492. Its extracted timing and sign-off are still to come. A trace of R16's tree stage found
that the slew repair after hold repair costs 59 ps of setup there
(`runs/r16_pin_edge_ties_tree_spacing.rst`). The figures below remain
those of R11's flow.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics. R07's figures come from R05's netlist (RTL of
commit 096f51d) and the flow of commit 2a170de, not from the frozen RTL.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | 19d71b8, R11 whole sign-off |
| Mean probe count of that run, x100 | 380 to 400 | 390 | 19d71b8, R11 whole sign-off |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 506 | 19d71b8, R11 whole sign-off |
| Bench runs on RTL | all pass | 16 of 16 items | 19d71b8, R11 whole sign-off |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 16 of 20, survivors listed in `doc/verification.rst` | 19d71b8, R11 whole sign-off |
| RTL coverage, lines / branches | 90% / 90% | 99.4% / 99.9% (`scripts/coverage.py`); signoff coverage passes | f2d6965; 19d71b8, R11 whole sign-off |
| Netlist matches the RTL (signoff rtl) | pass | pass on the final netlist; 68 of 84,493 points rest on random cycles | 19d71b8, R11 whole sign-off |
| Equivalence, gate-level bench, structure, grid, placement, parasitics, corners, power | pass | pass (gate-level bench 24 of 24) | 19d71b8, R11 whole sign-off |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 244,371; 222,270 without buffers and ties in the final netlist | 5805a9b; 19d71b8, R11 whole sign-off |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -41 ps, TNS -1.04 ns | 5805a9b, R11 |
| Setup WNS at SS, func_aged, global-route estimate | 0 | -99.6 ps, TNS -7.0 ns after the stage's repairs (R11); -107.7 ps, TNS -5.06 ns with the clock delay stage (R15); -81.4 ps, TNS -2.89 ns with the sparser trunk (R16) | 2776bc1, R11; 13a6a9c, R15; 151d54e, R16 |
| Setup WNS at SS, func_aged, routed and extracted | 0 | -76.4 ps, 101 endpoints, TNS -2.02 ns (after 3,541 threshold swaps); -28.7 ps in func, 17 endpoints | 19d71b8, R11 whole sign-off |
| Hold WNS, routed and extracted | 0 | 0.1 ps at FF in func_aged; -39.9 ps in shift, 330 endpoints at SS, 1,869 at FF | 19d71b8, R11 whole sign-off |
| SLVT share of instances | at most 32% | 11.0% of the final layout | 2776bc1, R11 |
| Utilization of the L | 54% | 58.8% on the final layout, fillers and decaps aside (`scripts/check_floorplan.py`) | 667534e, R11 |
| Scan chains | 12, balanced within one flop | 12 of 2,309 or 2,310 flops, one lockup latch; shift simulation passes on the final netlist, 12 of 12 chains | 19d71b8, R11 whole sign-off |
| Clock skew | 80 ps | 34.8 ps worst, every corner and mode (`scripts/check_clock_tree.py`) | 19d71b8, R11 whole sign-off |
| Clock slew | 50 ps at every tree pin | 45.2 ps worst, every corner and mode (`scripts/check_clock_tree.py`) | 19d71b8, R11 whole sign-off |
| Data slew | 100 ps | 650 pins over at SS, 127 at TT, 56 at FF, worst 255 ps; no capacitance miss | 19d71b8, R11 whole sign-off |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations (flow); sign-off routing passes, 6 of 6 | 2776bc1, R11; 19d71b8, R11 whole sign-off |
| Signals on M1 to M7, power on M8 and M9 | | routed so; 27 of 2,814 leaf clock nets with wire on M6 or M7 (156 um in all), 69 of 1,618 trunk nets with a wire piece below M6 away from their pins (`scripts/check_clock_tree.py`) | 19d71b8, R11 whole sign-off |
| LVS, macros, sdc, constrained, exceptions, clocks | pass | pass (LVS 7 of 7, macros 11 of 11, sdc 33 of 33, clocks 24 of 24) | 19d71b8, R11 whole sign-off |
| Crossings | pass | pass, 8 of 8 | 19d71b8, R11 whole sign-off |
| Static IR drop per rail | 2.5% | 2.57% VDD, 2.88% VSS at 134 mW, over at 7 and 16 cells beside the west output buffer's halo; a probe of sign-off's IR script on R11's layout with ties beside the macro halos read 0.94% and 2.24% (not sign-off) | 19d71b8, R11 whole sign-off; f6b7ba4, R13 probe |
| Power (workload, SS, func) | reported | 133.9 mW | 19d71b8, R11 whole sign-off |
| DRC | no class of error beyond a stock block's | pass on the final GDS rebuilt after the swap stage fix, in the 203 of 1,014 windows drawn (signoff drc); the first R11 GDS, without the router's patches, had 82,241 V1.M2.EN.2 markers | 19d71b8, R11 whole sign-off |

Also measured: the four-state reset check passes (19d71b8, R11 whole sign-off),
`scripts/check_floorplan.py --chains 12` passes on R11's final DEF
(667534e), signoff's early checks pass on the stitched database (CI runs
them on every landing), and the scan shift simulation passes on R11's
stitched and final netlists (2776bc1).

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
| `make signoff` | the sign-off run and, beside it, the project's own checks on the final layout (`SIGNOFF_FLAGS` passes --record; run whole on R11) |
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
