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

The picture shows run R07 (`runs/r07_route_r05.rst`), R05's netlist after
detailed routing, drawn by `scripts/layout_picture.py` from the final DEF:
the L with its empty north-east notch, lane 0's banks on the north edge,
lane 1's on the west edge and the two output buffers in the foot.

## Status

The block is **not signed off**. The full RTL, the testbench and every
stage of the flow to GDS and views exist. The current RTL (commit 8f3ab3b)
places within the timing target, at -31 ps of setup at SS in `func_aged`
(run R09). Its clock trees and routing have not been run yet. The stages
after placement were run on R05's older netlist (run R07): detailed
routing ended with no violation, and the GDS and views were written, but
that netlist misses setup by 266 ps once routed, 133 clock-tree pins
exceed the 50 ps clock slew limit, and 13,423 pins exceed the 100 ps data
slew limit. The sign-off run on R07's layout was partial. The synthesized
netlist is about five times the planned size. Every open item is listed
in `signoff/pending`.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics. R07's figures come from R05's netlist (RTL of
commit 096f51d), not from the current RTL.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | 8f3ab3b, signoff bench |
| Mean probe count of that run, x100 | 380 to 400 | 390 | 8f3ab3b, signoff bench |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 506 | 8f3ab3b, signoff bench |
| Bench runs on RTL | all pass | 12 of 12 | 8f3ab3b, signoff bench |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 16, survivors listed in `doc/verification.rst` | 8f3ab3b, signoff mutants |
| RTL coverage, lines / branches | 90% / 90% | 99.4% / 99.9% (`scripts/coverage.py`) | 8f3ab3b |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 245,001 | 8f3ab3b, R09 |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -31 ps, TNS -0.24 ns | 8f3ab3b, R09 |
| Setup WNS at SS, func_aged, routed and extracted | 0 | -266 ps, 1,964 endpoints (signoff slack) | R07's layout, signoff |
| Hold WNS, routed and extracted | 0 | -22 ps at FF in func_aged, -87 ps in shift (signoff slack) | R07's layout, signoff |
| SLVT share of instances | at most 32% | 6.4% placed | 8f3ab3b, R09 |
| Utilization of the L | 54% | 53.6% placed | 8f3ab3b, R09 |
| Scan chains | 12, balanced within one flop | 12 of 2,308 or 2,309 flops, one lockup latch; scan shift passes | 8f3ab3b, R09 |
| Clock skew | 80 ps | 66.1 ps `clk`, 59.3 ps `pclk` at SS (`scripts/check_clock_tree.py`) | 2a170de, R07 |
| Clock slew | 50 ps at every tree pin | 67.0 ps at SS, 133 pins over (`scripts/check_clock_tree.py`) | 2a170de, R07 |
| Data slew | 100 ps | 13,423 pins over, worst 466 ps (flow's final report) | 2a170de, R07 |
| Routing | no violation, no overflow | 0 router violations, 0 overflow, 0 antenna violations | 2a170de, R07 |
| Signals on M1 to M7, power on M8 and M9 | | routed so; 8 leaf clock nets above M5, 45 trunk nets with short M5 pieces | 2a170de, R07 |
| LVS, equivalence, gate-level bench, grid, macros, placement, parasitics, corners | pass | pass | R07's layout, signoff (checkout of e2998a7, R05's RTL) |
| Static IR drop per rail | 2.5% | not reached | |
| DRC | no class of error beyond a stock block's | 324 M6.W.2 and 51 V7.M7.EN.1 markers at the M5 to M8 power via stacks (203 of 1,014 windows) | R07's layout, signoff drc |

Also measured: the four-state reset check passes (8f3ab3b), signoff's
early checks and `scripts/check_floorplan.py --chains 12` pass on R09's
stitched database, and `make check-place` passes on R09's placement.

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
| `make global-route`, `make final`, `make gds`, `make views` | clock trees, routing, final reports, GDS and views (run on R05's placement, R07) |
| `make signoff` | the sign-off run and the project's own checks on the final layout (run in parts on R07, never whole) |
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
