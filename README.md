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

The picture shows the placed netlist of run R05 (`runs/r05_booth_slvt.rst`): the L with its empty north-east notch, lane 0's banks on the north edge, lane 1's on the west edge and the two output buffers in the foot.

## Status

The block is **not signed off**. The full RTL, the testbench and the flow
through detailed placement with stitched scan chains exist. The
synthesized netlist is about five times the planned size, and placed
setup at SS in `func_aged` misses by 115 ps. The clock tree and routing
stages are written and have been tried through global route on an older
database (run R06). Detailed routing, the hand-off views and the full
sign-off run have not been reached. Every open item is listed in
`signoff/pending`.

## Targets and measured results

The table gives each target with the figure measured, the commit and the
run that made it. A figure from a placed database uses ideal clocks and
estimated wire parasitics.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Resident rate, pixels per 1000 cycles | at least 500 | 548 | 34968df, signoff bench (RTL, clean-clone CI run) |
| Mean probe count of that run, x100 | 380 to 400 | 390 | 34968df, signoff bench (RTL, clean-clone CI run) |
| Frame rate, pixels per 1000 cycles (fills included) | reported | 507 | 34968df, signoff bench (RTL, clean-clone CI run) |
| Bench runs on RTL | all pass | 12 of 12 | 34968df, signoff bench |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 16, survivors listed in `doc/verification.rst` | 34968df, signoff mutants (clean-clone CI run) |
| RTL coverage, lines / branches | 90% / 90% | 99.3% / 99.9% (`scripts/coverage.py`); signoff coverage passes | 3f2a627 |
| Synthesized instances | about 50,000 (size bar 150,000 without buffers) | 245,005 | e2998a7, R05 |
| Setup WNS at SS, func_aged, placed and repaired | within 47 ps of 0 | -115 ps, TNS -13 ns | e2998a7, R05 |
| SLVT share of instances | at most 32% | 14.4% placed | e2998a7, R05 |
| Utilization of the L | 54% | 53.6% placed | e2998a7, R05 |
| Scan chains | 12, balanced within one flop | 12 of 2,008 or 2,009 flops, one lockup latch | e2998a7, R05 |
| Clock skew / clock slew | 80 ps / 50 ps | 62.7 ps / 47.4 ps at SS, the flow's own estimate before routing, on an older database | a78b283 scripts, R06 (trial) |
| Static IR drop per rail | 2.5% | not reached | |
| Signals on M1 to M7, power on M8 and M9 | | set in the flow, not routed | |
| DRC, LVS, antennas | clean | not reached | |

Also measured: the four-state reset check passes (CI), signoff's early
checks pass on the stitched database (CI), and the scan shift simulation
passed through all twelve chains of R05's stitched netlist
(`make scan-shift`, SCAN PASS, 148 s).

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
| `make global-route`, `make final`, `make gds`, `make views` | clock trees, routing, final reports, GDS and views (tried through global route) |
| `make signoff` | the sign-off run and the project's own checks on the final layout (not yet run) |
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
