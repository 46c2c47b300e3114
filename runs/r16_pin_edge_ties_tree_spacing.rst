.. ------------------------------------------------------------------
.. r16_pin_edge_ties_tree_spacing.rst
.. Pin edges without ties, and a sparser clock trunk
.. ------------------------------------------------------------------

=====================================================
R16 Pin edges without ties, and a sparser clock trunk
=====================================================

R16 takes R11's synthesized netlist through the flow of commit 151d54e by
``make global-route``. It differs from R15's flow in two places. The power
grid leaves out the M5 tie pair on a macro's pin edge (commit 64f0079),
since R15's detailed route did not converge in the packer channel (see
R15's record). The clock trees get a buffer every 40 um along the trunk
instead of every 20 um (commit 151d54e).

Clock trunk trial
=================

The tree builder repeats the trunk at the distance that it is given, and
every repeater adds about 22 ps of insertion delay at SS. With the derates
about 14% of the part of the tree that a launch and a capture register do
not share is lost to OCV and aging, so a shorter tree gives setup back on
every path. R15's worst path had 560 ps of launch latency at SS and shared
only the first 76 ps, up to the root buffer, with its capture clock.

The tree part of ``cts.tcl`` ran on R15's placement with a buffer every
40 um, at three threads, and stopped after the tree's figures and the
setup slack with the tree built. The figures below are those of
``reports/cts_tree.txt`` and the slack at SS in ``func_aged``.

============================= ==================== ====================
Figure                        Every 20 um (R15)    Every 40 um (trial)
============================= ==================== ====================
Tree buffers                  4,401                4,006
``clk`` latency at SS, mean   513.7 ps             420.0 ps
``clk`` skew at SS            24.1 ps              27.1 ps
``pclk`` skew at SS           59.8 ps              46.5 ps
Worst clock slew (estimate)   45.6 ps              48.1 ps
Skew trim pads                574                  453
Setup with the tree built     -178.9 ps, -48.3 ns  -133.5 ps, -30.7 ns
Hold with the tree built      -67.4 ps             -52.0 ps
Tree run time                 639 s                1,157 s
============================= ==================== ====================

The worst clock slew stays under the trunk target of 48 ps by the
estimate's rounding only, at the input of a trunk buffer. The trunk nets
are routed with double spacing, which the estimate leaves out, and the
final layout's clock slew is measured by ``scripts/check_clock_tree.py``.

Run
===

The settings change restamped every stage, so R16 runs again from the
floorplan on.

Not run
=======

At the time of this record R16 had passed global placement and scan
stitching and was in the repair after placement. Its placed timing, trees,
routes and sign-off are still to come.
