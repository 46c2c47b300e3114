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
views. On its final layout sign-off's timing reads -76.4 ps of setup at SS
in `func_aged` (101 endpoints), hold is met in both functional modes, and
hold is missed in `shift` at up to 1,869 endpoints, by 39.9 ps at worst.
650 pins exceed the data slew limit at SS. The first GDS of that run lost
the router's patch rectangles in the threshold swap stage, and sign-off's
DRC flagged the stacked vias that they should have covered. With the stage
fixed and rerun from the same routed database, the GDS passes sign-off's
DRC. A whole `signoff run` of R11 was started but stopped before its
routing, LVS, IR drop, clock, constraint, crossings and record checks had
reported. The misses are listed in `signoff/pending`. The synthesized
netlist is about five times the planned size.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics. R07's figures come from R05's netlist (RTL of
commit 096f51d) and the flow of commit 2a170de, not from the frozen RTL.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | 2776bc1, R11 signoff bench |
| Mean probe count of that run, x100 | 380 to 400 | 390 | 2776bc1, R11 signoff bench |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 506 | 2776bc1, R11 signoff bench |
| Bench runs on RTL | all pass | 16 of 16 items | 2776bc1, R11 signoff bench |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 16 of 20, survivors listed in `doc/verification.rst` | 2776bc1, R11 signoff mutants |
| RTL coverage, lines / branches | 90% / 90% | 99.4% / 99.9% (`scripts/coverage.py`); signoff coverage passes | f2d6965; 2776bc1, R11 signoff coverage |
| Netlist matches the RTL (signoff rtl) | pass | pass on the final netlist; 68 of 84,493 points rest on random cycles | 2776bc1, R11 signoff rtl |
| Equivalence, gate-level bench, structure, grid, placement, parasitics, corners, power | pass | pass (gate-level bench 24 of 24) | 2776bc1, R11 signoff |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 244,371; 222,270 without buffers and ties in the final netlist | 5805a9b; 2776bc1, R11 signoff size |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -41 ps, TNS -1.04 ns | 5805a9b, R11 |
| Setup WNS at SS, func_aged, global-route estimate | 0 | -99.6 ps, TNS -7.0 ns after the stage's repairs | 2776bc1, R11 |
| Setup WNS at SS, func_aged, routed and extracted | 0 | -76.4 ps, 101 endpoints, TNS -2.02 ns (after 3,541 threshold swaps); -28.7 ps in func, 17 endpoints | 2776bc1, R11 signoff slack |
| Hold WNS, routed and extracted | 0 | 0.1 ps at FF in func_aged; -39.9 ps in shift, 330 endpoints at SS, 1,869 at FF | 2776bc1, R11 signoff slack |
| SLVT share of instances | at most 32% | 11.0% of the final layout | 2776bc1, R11 |
| Utilization of the L | 54% | 58.8% on the final layout, fillers and decaps aside (`scripts/check_floorplan.py`) | 667534e, R11 |
| Scan chains | 12, balanced within one flop | 12 of 2,309 or 2,310 flops, one lockup latch; shift simulation passes on the final netlist | 2776bc1, R11 |
| Clock skew | 80 ps | 34.8 ps worst, every corner and mode (`scripts/check_clock_tree.py`) | 2776bc1, R11 |
| Clock slew | 50 ps at every tree pin | 45.2 ps worst, every corner and mode (`scripts/check_clock_tree.py`) | 2776bc1, R11 |
| Data slew | 100 ps | 650 pins over at SS, 127 at TT, 56 at FF, worst 255 ps; no capacitance miss | 2776bc1, R11 signoff electrical |
| Routing | no violation, no overflow | 0 overflow, 0 router violations, 0 antenna violations (flow) | 2776bc1, R11 |
| Signals on M1 to M7, power on M8 and M9 | | routed so; 27 leaf clock nets with wire on M6, 358 trunk nets with wire below M6 (`scripts/check_clock_tree.py`) | 2776bc1, R11 |
| LVS, macros, sdc, constrained, exceptions, clocks | pass | pass on R07's layout; not reported for R11 | R07's layout, signoff (checkout of e2998a7, R05's RTL) |
| Crossings | pass | pass on R09's placed netlist; not reported for R11 | R09, signoff, config of b26345d |
| Static IR drop per rail | 2.5% | 1.56% VDD, 2.00% VSS with the former 1.6 um M8 straps; not reported for R11 | R07's layout, signoff ir |
| Power (workload, SS, func) | reported | 124.3 mW, of which clock trees 22.7, macros 45.8; R11's power check passed, its figure not yet read | R07's layout, signoff power |
| DRC | no class of error beyond a stock block's | pass on the final GDS rebuilt after the swap stage fix, in the 203 of 1,014 windows drawn (signoff drc); the first R11 GDS, without the router's patches, had 82,241 V1.M2.EN.2 markers | f4c2d6c, R11 signoff drc |

Also measured: the four-state reset check passes (2776bc1, R11),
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
| `make global-route`, `make final`, `make gds`, `make views` | clock trees, routing, threshold swaps, final reports, GDS and views (whole in R11) |
| `make signoff` | the sign-off run and the project's own checks on the final layout (`SIGNOFF_FLAGS` passes -j or --record; its commands ran on R11, where the sign-off run was stopped unfinished) |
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
