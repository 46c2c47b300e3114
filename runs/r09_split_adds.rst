.. ------------------------------------------------------------------
.. r09_split_adds.rst
.. Wide adds split over two stages, placed within the target
.. ------------------------------------------------------------------

==========================================================
R09 Wide adds split over two stages, placed within the target
==========================================================

R05's worst placed paths were carry-propagate adds, which ABC maps as
partial ripple chains, and R08 showed that a different mapping does not
mend them. The RTL of commit 8f3ab3b therefore gives every wide add two
stages, and R09 placed it with the flow of that commit (R05's synthesis
settings), by ``make VARIANT=r09 place``.

* The footprint unit adds every carry-save result wider than 28 bits over
  two stages, the low part and its carry first. Its latency grows from 27
  to 38 cycles, and the dispatcher's queue and the walker's credits from
  36 to 46.
* The lane splits its horizontal products from their sum, which brings the
  hit latency to 9 cycles, the limit. The blend keeps the carry out of its
  low bytes apart, the accumulators are kept per weight nibble in 12-bit
  parts with a carry taken the next cycle, and the normalization stays in
  carry-save form until L11. Each channel has its own copy of the
  normalization factor.
* The pixel counter takes the carry of its low byte a cycle later
  (commit f8fa9c3), and the lane clock gates open on a queued pixel
  (commit b943c19).

The bench passes with 548, 390 and 506 (the frame rate loses one pixel per
1000 cycles to the longer pipeline), and mutants, coverage (lines 99.4%,
branches 99.9%) and the four-state reset check pass.

The figures after each step are given below, with R05 for comparison.
Setup is at SS in ``func_aged`` with ideal clocks and placement parasitics.

================================ =================== ===================
Step                             R05                 R09
================================ =================== ===================
Synthesized instances            245,005             245,001
Flops                            24,100              27,700
Before placement, after moves    -126 ps             +0.02 ps
After repair_design              -525 ps, -406 ns    -331 ps, -331 ns
After the first repair_timing    -220 ps, -246 ns    -101 ps, -30 ns
After the SLVT rounds            -191 ps, -73 ns     -55 ps
After repair_timing again        -112 ps, -46 ns     -28 ps, -0.03 ns
Detailed placement               -115 ps, -13 ns     -31 ps, -0.24 ns
SLVT share                       14.4%               6.4%
Instances after placement        272,782             273,887
================================ =================== ===================

The placed WNS of -31 ps is within the target of 47 ps (5% of the period).
The worst path now runs from the footprint unit's view select
(``u_footprint.view_pipe[0][28]``) into the Booth stage
``s15_v_sum``. The die is 388.26 x 258.66 um, and cells, taps and macros
fill 53.6% of the L's 77,580 um2. The twelve chains hold 2,308 or 2,309
flops each with one lockup latch, ``make ci-place`` and ``make
check-place`` found no failure, and the scan shift simulation passed
through all twelve chains of the stitched netlist (SCAN PASS, 223 s).
383 slew misses remain after placement, the worst at 121 ps.

The clock trees and routing were not run on this placement. R07 showed
that on R05's netlist they cost about 150 ps of setup, so R09's margin is
not yet enough for sign-off.
