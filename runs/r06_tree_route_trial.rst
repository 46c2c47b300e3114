.. ------------------------------------------------------------------
.. r06_tree_route_trial.rst
.. Trial of the clock tree and global route stages
.. ------------------------------------------------------------------

==================================================
R06 Trial of the clock tree and global route stages
==================================================

``flow/cts.tcl`` and ``flow/global_route.tcl`` were run at three threads on
a copy of an earlier detailed placement. That placement held 241,066
instances, with unstitched scan chains, and came from a netlist that was
synthesized while the RTL of commit 5c13f74 was being edited, so it belongs
to no commit. The figures show how the stages behave at full size. The
run must be repeated on R05's database.

The clock tree figures at the end of ``cts.tcl`` are given below.

====== ====== ======== ==================== =========== ===============
Clock  Corner Sinks    Latency (ps)         Skew (ps)   Target
====== ====== ======== ==================== =========== ===============
clk    SS     20,202   339 to 402           62.7        80
clk    FF     20,202   232 to 277           45.2        80
pclk   SS     2,116    249 to 292           43.6        80
pclk   FF     2,116    171 to 198           27.6        80
====== ====== ======== ==================== =========== ===============

The tree has 2,817 buffers, and the worst clock slew in the flow's own
estimate is 47.4 ps, at a gate's tree buffer in the footprint unit. Hold
repair left +35.4 ps at SS and +15.0 ps at FF, and setup at SS was
-437 ps, about as before the tree for that netlist. The stage took
45 minutes, of which setup repair took 37.

Global route ended with no overflow. M2 is the busiest layer at 50% of its
resources, and the wire length is 1.91 m. It took 26 minutes, and hold
repair after it 16 more. The stage then stopped on its own check, because
14 leaf clock nets still had guides above M5. An earlier attempt without
the clock layer rule overflowed by up to 196 tracks in one cell of lane
0's region, where leaf, gate and trunk nets of the tree crossed.

Detailed routing, fill, the GDS, the views and the full sign-off run were
not reached. ``scripts/check_clock_tree.py`` was not run on a routed
database.
