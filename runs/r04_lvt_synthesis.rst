.. ------------------------------------------------------------------
.. r04_lvt_synthesis.rst
.. Placement with LVT-first synthesis and setup repair
.. ------------------------------------------------------------------

==================================================
R04 Placement with LVT-first synthesis and repair
==================================================

The RTL of commit 096f51d (nibble products in the lanes, the walker's
search step and the write manager's pixel count registered) was
synthesized with the settings of commit 09e2a1a: LVT first, an ABC delay
target of 580 ps and no quick ABC pass inside Yosys. It was then taken
through the floorplan stages, global placement, ``repair_design``,
``repair_timing`` and detailed placement by ``make VARIANT=r04 place``
(scan chains were not yet stitched). Setup is at SS in ``func_aged`` with
ideal clocks and placement parasitics, both corners loaded for repair.

The figures before and after are given below.

========================== ========== ========== ========== =========
Netlist                    Instances  WNS (ps)   TNS (ns)   SLVT
========================== ========== ========== ========== =========
R03, before repair_timing  213,758    -789       -1,224     n/r
R04, before repair_timing  241,615    -659       -1,125     n/r
R04, detailed placement    249,054    -386       -1,030     3.5%
========================== ========== ========== ========== =========

Synthesis gave 219,220 cells, 24,100 flops and 33,393 um2 with macros. The
die is 372.06 x 247.86 um with 71,129 um2 of L. Repair left 417 slew
misses, most of them on the loads of the one LVT tie cell, because the
tie fan-out repair still named the RVT tie cell.

The failing paths were read in three ways, and each reading points at one
change of the next run.

* ABC maps many adders as ripple chains, with its target at the full
  period in R03 and still at 580 ps here. The fill unit's address adder
  has 15 MAJx2 cells in series. Unplaced, with no wires, the
  netlist misses by 289 ps (TNS -381 ns). The same RTL mapped to LVT
  alone misses by 271 ps (-139 ns), and with Yosys's Booth multipliers
  and carry-save adder trees as well by 257 ps (-92 ns), for 12% more
  cells.
* ABC drives large fan-outs through chains of BUFx2, each taking ten
  loads and the next buffer. Four to seven of them in series cost 230 to
  290 ps ahead of the lanes' weight and normalization products.
  ``repair_timing`` removes few of them after placement.
* ``repair_timing`` left 72.8% of the cells in RVT and 3.5% in SLVT. A
  trial on the R04 database gave the SLVT twin to every cell on a failing
  path, six times over. SLVT rose to 21.4% and setup to WNS -248 ps and
  TNS -92 ns.

A first attempt of this run removed every ABC buffer before global
placement. ``repair_design`` then rebuilt the large fan-outs as chains of
up to 16 buffers (``load_slew``), and ``repair_timing`` started from WNS
-1,875 ps and stopped at -839 ps. The buffers were left in place after it.

The target of a placed WNS within 47 ps of zero is not met. R05 takes the
three changes together: LVT alone with Booth multipliers and adder trees,
ORFS's own pre-placement pass that removes buffers on failing paths and
sizes their drivers, and the SLVT swap on failing paths capped at 27% of
instances.
