.. ------------------------------------------------------------------
.. r08_boxed_adders.rst
.. Adders mapped as Kogge-Stone boxes, stopped after repair
.. ------------------------------------------------------------------

==========================================================
R08 Adders mapped as Kogge-Stone boxes, stopped after repair
==========================================================

R05's worst paths are plain adders between registers. The 56-bit sum into
``u_footprint.s17_d`` maps to 27 cells with nine MAJx2 in series, because
ABC's whole-design mapping flattens the Kogge-Stone carry tree that Yosys
builds. ORFS can keep every adder of ten bits and more out of that mapping
(``SYNTH_WRAPPED_OPERATORS``) and map each one alone with a chosen
architecture (``SYNTH_WRAPPED_ADDERS``). This run tried it with the RTL of
commit b943c19, built as ``make VARIANT=r07 place`` with the settings of
commit f8fa9c3.

Four syntheses were first compared without wires. The netlists of the
boxed variants carry no fan-out buffers, since ORFS then maps the rest of
the design with ABC9's script, which neither buffers nor sizes. Each
netlist was therefore stripped of buffers and buffered again by
``repair_design -pre_placement``, so that all four are compared alike.
Slack is in ps at SS in ``func_aged``.

=============================== ========= ======= ======== ====== ========== ==========
Synthesis                       Instances WNS     TNS (ns) Failing s17_d      product_part
=============================== ========= ======= ======== ====== ========== ==========
R05, Booth, whole-design ABC    245,005   -350    -143.6   1,436  -273       -277
Boxed, Han-Carlson              249,577   -259    -53.0    809    +428       -94
Boxed, Kogge-Stone              267,371   -223    -36.9    470    +482       -50
Boxed, Kogge-Stone, no Booth    240,499   -267    -15.4    226    +482       +295
=============================== ========= ======= ======== ====== ========== ==========

The last variant was placed. The netlist of ORFS holds the boxes as
modules, so it was flattened with Yosys, and ``repair_design
-pre_placement`` built the fan-out trees (12,750 buffers) ahead of global
placement. Before placement the 32-bit pixel counter, which was too narrow
in one operand to be boxed, read -583 ps.

The run was stopped during setup repair. At each step it stood well behind
R05, as the table below shows.

=============================== =============== ===============
Step                            R05             R08
=============================== =============== ===============
Before placement, after moves   -126 ps         -265 ps
After the first repair_timing   -220 ps, -246 ns -447 ps, -549 ns
After the SLVT rounds           -191 ps, -73 ns  -353 ps, n/r
=============================== =============== ===============

The boxes mend the adders, but the rest of the design, which ABC9 maps
without its sizing and buffering passes, is slower after placement than
with the whole-design mapping. The worst endpoint after repair was the
probe count (``u_footprint.n_pipe``), a comparison tree that is not
boxed. Commit 5f546b7 returns to R05's synthesis settings, and the long
paths of R05 are to be split in the RTL instead.

The zero-wire figures above come from buffering without placement and
proved a poor guide to placed timing. The pixel counter's carry was
registered (commit f8fa9c3), and that change is kept.
