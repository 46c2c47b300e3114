.. ------------------------------------------------------------------
.. r21_placement_density.rst
.. Placement density of 0.70 for routability
.. ------------------------------------------------------------------

=============================================
R21 Placement density of 0.70 for routability
=============================================

R21 runs the RTL of commit 73af971 with the flow of commit 0d57244, from
the floorplan on, in the build folder of R20, at the flow's thread counts.
Its one change against R20 is the global placement's target density,
0.70 in place of 0.85.

R20's detailed route had 177,223 violations after its second pass, where
R16 had 26,684, with no overflow in the global route. After R20's hold
stage, the densest tenth of the 10 um bins was 92.8% full, since the
tree and the repairs had added ten points to the 82.7% of detailed
placement (``runs/r20_outside_rules_port_room.rst``). A target of 0.70
is meant to leave those bins near 80% at routing.

Placement
=========

Detailed placement writes the bin density into ``reports/cells.txt``, and
every slack line from the tree stage on gives it too.

.. code-block:: text

    instances      271961
    cell area       34994.4 um2
    bin density    70.3% at the 90th percentile, 89.3% largest, 1 of 760 over 85%

The half-perimeter wire length after global placement is 1.24 m. The
repair after placement and the legalization compare with R20 as follows
(``reports/setup_summary.rpt``, and the repair log).

============================= ===================== =====================
At SS, ``func_aged``          R20 (0.85)            R21 (0.70)
============================= ===================== =====================
Setup repair after placement  +0.2 ps               +0.04 ps
Detailed placement            -23.7 ps, -0.31 ns    -21.1 ps, -0.29 ns
Bin density, 90th percentile  82.7%                 70.3%
Bins over 85%                 46 of 760             1 of 760
SLVT share                    4.7%                  4.8%
============================= ===================== =====================

The lower density cost no setup at this stage. The worst path after
detailed placement runs in lane 0, from ``window_top[0]`` to
``bank_address[30]`` at the lane's banks, and the footprint unit's worst
ends at ``s22_sum[30]``. ``scripts/check_floorplan.py --planned`` passes
on the placed DEF.

Tree stage, in part
===================

The tree stage had written the following lines of its slack file
(``reports/cts_slack.txt``) when the work stopped, against R20's
-145.9 ps with the tree built.

.. code-block:: text

    tree built           slow  setup WNS   -148.8 TNS    -34584.4   hold WNS    -54.4 TNS   -30710.4 ps
    tree built           bin density 90th percentile  72.6%  largest  91.0%  over 85%    1 of 760
    design repair        slow  setup WNS   -150.9 TNS    -49426.9   hold WNS    -54.5 TNS   -30645.9 ps
    design repair        bin density 90th percentile  74.1%  largest  92.5%  over 85%    1 of 760

The tree report (``reports/cts_tree.txt``) gives a worst clock slew of
47.8 ps (R20: 43.5 ps), mean latencies at SS of 469.8 ps for ``clk`` and
474.4 ps for ``pclk`` (R20: 441.5 and 442.9 ps), and 10 ``pclk`` delay
buffers, which took the gap from 208.8 ps to -2.8 ps.

What was not done
=================

The tree stage was in its setup repair when the work stopped, so R21
has no figure from the end of that stage, the global route or a routed
layout yet.
