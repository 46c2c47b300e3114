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

The block is **not signed off**. The RTL is frozen at commit 5805a9b: from
there on, an RTL change needs a reason from a report, a review or a failing
test. The full RTL, the testbench and every stage of the flow to GDS and
views exist. The final run of the frozen RTL (R11) has been placed within
the timing target (-41 ps of setup at SS in `func_aged`), has its clock
trees built, and is globally routed with no overflow: after that stage's
repairs the routed estimate reads -64.7 ps of setup (TNS -6.3 ns) at SS
and -10.3 ps of hold at FF. Its detailed routing, the threshold swap stage
that follows it, the GDS and a whole `make signoff` have not run yet.
The stages after placement were last completed end to end on an older
netlist (R07), whose sign-off misses are listed in `signoff/pending`: setup
by 266 ps, hold, data slew, clock slew at SS and DRC at the power via
stacks. The flow has since been changed for each of them (R10), but those
changes have not yet been seen on a routed layout. The synthesized netlist
is about five times the planned size.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics. R07's figures come from R05's netlist (RTL of
commit 096f51d) and the flow of commit 2a170de, not from the frozen RTL.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | f2d6965, signoff bench |
| Mean probe count of that run, x100 | 380 to 400 | 390 | f2d6965, signoff bench |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 506 | f2d6965, signoff bench |
| Bench runs on RTL | all pass | 12 of 12 | f2d6965, signoff bench |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 16 of 20, survivors listed in `doc/verification.rst` | f2d6965, signoff mutants |
| RTL coverage, lines / branches | 90% / 90% | 99.4% / 99.9% (`scripts/coverage.py`) | f2d6965 |
| Netlist matches the RTL (signoff rtl) | pass | pass on the synthesized netlist; 64 of 84,492 points rest on random cycles | 5805a9b, signoff rtl |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 244,371 | 5805a9b, R11 |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -41 ps, TNS -1.04 ns | 5805a9b, R11 |
| Setup WNS at SS, func_aged, after the clock tree stage | 0 | -103 ps, TNS -11.2 ns, hold -43.5 ps at FF (estimates) | 5805a9b, R11 |
| Setup WNS at SS, func_aged, global-route estimate | 0 | -64.7 ps, TNS -6.3 ns after the stage's repairs (-103.9 ps before them) | 88cd91e, R11 |
| Hold WNS, global-route estimate | 0 | 15.1 ps at SS, -10.3 ps at FF (one endpoint) | 88cd91e, R11 |
| Setup WNS at SS, func_aged, routed and extracted | 0 | -266 ps, 1,964 endpoints (signoff slack) | R07's layout, signoff |
| Hold WNS, routed and extracted | 0 | -22 ps at FF in func_aged, -87 ps in shift (signoff slack) | R07's layout, signoff |
| SLVT share of instances | at most 32% | 6.8% placed, 9.9% after global route | 5805a9b, 88cd91e, R11 |
| Utilization of the L | 54% | 53.7% placed (`scripts/check_floorplan.py`) | 5805a9b, R11 |
| Scan chains | 12, balanced within one flop | 12 of 2,309 or 2,310 flops, one lockup latch | 5805a9b, R11 |
| Clock skew | 80 ps | 27.2 ps `clk`, 59.8 ps `pclk` at SS, tree estimate; 66.1 ps routed on R07 (`scripts/check_clock_tree.py`) | 5805a9b, R11; 2a170de, R07 |
| Clock slew | 50 ps at every tree pin | 45.6 ps tree estimate; 67.0 ps routed at SS on R07, 133 pins over (`scripts/check_clock_tree.py`) | 5805a9b, R11; 2a170de, R07 |
| Data slew | 100 ps | 13,423 pins over, worst 466 ps (flow's final report) | 2a170de, R07 |
| Routing | no violation, no overflow | 0 router violations, 0 overflow, 0 antenna violations; signoff routing passes | 2a170de, R07 |
| Signals on M1 to M7, power on M8 and M9 | | routed so; 8 leaf clock nets above M5, 45 trunk nets with short M5 pieces | 2a170de, R07 |
| LVS, equivalence, gate-level bench, grid, macros, placement, parasitics, corners, power, sdc, constrained, exceptions, clocks | pass | pass | R07's layout, signoff (checkout of e2998a7, R05's RTL) |
| Structure, crossings | pass | pass | R09's placed netlist, signoff, config of b26345d |
| Static IR drop per rail | 2.5% | 1.56% VDD, 2.00% VSS with the former 1.6 um M8 straps | R07's layout, signoff ir |
| Power (workload, SS, func) | reported | 124.3 mW, of which clock trees 22.7, macros 45.8 | R07's layout, signoff power |
| DRC | no class of error beyond a stock block's | 324 M6.W.2 and 51 V7.M7.EN.1 at the M5 to M8 via stacks on R07; none in either rule on the new grid streamed alone | R07's layout; ad56283, grid only |

Also measured: the four-state reset check passes (f2d6965),
`scripts/check_floorplan.py --chains 12` passes on R11's placed DEF,
signoff's early checks passed on R09's stitched database (CI runs them on
every landing), and the scan shift simulation passed on R09's stitched
netlist. It has not been run on R11.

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
| `make global-route`, `make final`, `make gds`, `make views` | clock trees, routing, final reports, GDS and views (whole on R05's placement in R07) |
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
