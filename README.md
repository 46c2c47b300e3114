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

![Placed layout](runs/layout.png)

The picture shows the placed trial netlist of run R03 (`runs/r03_retimed_placement.rst`): the L with its empty north-east notch, lane 0's banks on the north edge, lane 1's on the west edge and the two output buffers in the foot.

## Status

The block is **not signed off**. The full RTL, the testbench and the flow
through detailed placement exist. The synthesized netlist is about four
times the planned size, and placed timing at SS is far from the period.
Routing, clock trees, the hand-off views and the full sign-off run have not
been reached. Every open item is listed in `signoff/pending`.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | 5c13f74, signoff bench (RTL, CI) |
| Mean probe count of that run, x100 | 380 to 400 | 390 | 5c13f74, signoff bench (RTL, CI) |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 507 | 5c13f74, signoff bench (RTL, CI) |
| Bench runs on RTL | all pass | 11 of 11 | 5c13f74, signoff bench (CI) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 16, survivors listed in `doc/verification.rst` | 5c13f74, signoff mutants (CI) |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 180,617 with the adder map, 213,758 for the retimed RTL without it (the flow's setting) | f84ea59 R01; 5c13f74 R03 |
| Setup WNS at SS, func_aged, placed (before setup repair) | within 47 ps of 0 | -789 ps, TNS -1,224 ns | 5c13f74, R03 |
| SLVT share of instances | at most 32% | 10.9% (synthesis with the adder map) | f84ea59, R01 |
| Utilization of the L | 54% | 52.7% placed after repair_design | 5c13f74, R03 |
| Clock skew / clock slew | 80 ps / 50 ps | not reached | |
| Static IR drop per rail | 2.5% | not reached | |
| Signals on M1 to M7, power on M8 and M9 | | set in the flow, not routed | |
| DRC, LVS, antennas | clean | not reached | |

Also measured: RTL line and branch coverage 99.2% and 96.9% (the bench's own Verilator coverage run, not yet a CI check), the four-state reset check passes (CI), and signoff's early checks pass on the globally placed database (CI).

The timing is flat: the block is one level, so no hierarchy script is
needed.

## Using the repository

Tools needed: `signoff` (the sign-off command installed on the machine),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang
front end, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7
kit that the flow installs.

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, lock, design, bench and mutants, the four-state reset check, and the flow through global placement with its checks |
| `make synth` | ORFS synthesis into `build/flow/rtl/` |
| `make place` | the project's stages through detailed placement |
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
