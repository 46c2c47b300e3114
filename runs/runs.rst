.. ------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below with its record. Timing is
setup at SS in ``func_aged``. n/r: not reached.

===== ========= ===================== ========== ========== ====== ========== ===== ============
Run   Commit    Stage reached         WNS (ps)   TNS (ns)   Hold   Overflow   DRC   Area (um2)
===== ========= ===================== ========== ========== ====== ========== ===== ============
R01   f84ea59   synthesis, LANES 2, 3 n/r        n/r        n/r    n/r        n/r   27,530
R02a  f84ea59   detailed placement    -1,912     -3,031     n/r    n/r        n/r   n/r
R02b  f84ea59   detailed placement    -1,199     -1,536     n/r    n/r        n/r   31,356
R03   5c13f74   detailed placement    -789       -1,224     n/r    n/r        n/r   32,439
R04   09e2a1a   detailed placement    -386       -1,030     n/r    n/r        n/r   33,393
R05   e2998a7   detailed placement    -115       -13        n/r    n/r        n/r   35,818
R06   see rec.  global route, trial   -463       -808       +7.9   0          n/r   n/r
R07   2a170de   GDS, views, sign-off  -266       -85        -22.2  0          0     35,818
R08   f8fa9c3   setup repair, stopped -353       n/r        n/r    n/r        n/r   36,388
R09   8f3ab3b   detailed placement    -31        -0.24      n/r    n/r        n/r   36,345
R10   6e6b6ab   global route          -87        -18.8      -46.3  0          n/r   36,345
R11   2776bc1   GDS, views, sign-off  -76.4      -2.0       -39.9  0          0     36,269
R12   4b46a1e   post-route repair     -28.7 f    -0.20 f    +5.0   n/r        n/r   n/r
R13   1199586   final report          -419.4     -99.0      -0.6   n/r        0     n/r
R14   697b74c   global route          -142.0     -13.6      +14.1  0          n/r   36,269
R15   13a6a9c   detailed route, stop  -107.7     -5.06      +9.0   0          4,492 36,269
R16   151d54e   GDS, views, sign-off  -94.7      -1.26      -17.7  0          0     36,269
R17   f79dc1a   global route          -76.5      -0.43      +9.3   0          n/r   36,436
R18   be67799   global route, delays  -233.9     -17.3      -36.3  0          n/r   36,530
R19   b5cd975   tree stage            -57.6      -9.20      -23.0  n/r        n/r   36,530
R20   a379e0f   detailed route, stop  -57.8      -3.25      +10.8  0          n/r   36,488
R21   0d57244   detailed placement    -21.1      -0.29      n/r    n/r        n/r   36,488
R22   0d57244   routed, swaps, repair +0.1       0.0        +5.6   0          0     36,488
===== ========= ===================== ========== ========== ====== ========== ===== ============

R02a uses the platform's adder map and R02b and R03 do not. R03 is the
retimed RTL. R01 to R03 did not repair setup, and R04 and R05 did. R04 and
R05 place the RTL of commit 096f51d with the flow of the commit given, and
R05 is the first with stitched scan chains. R06 tried the clock tree and
global route stages on a database that belongs to no commit, and its hold
figure is the worst of SS and FF. R07 took R05's placement through the
clock trees, routing, fill, the GDS and the views, with timing from the
extracted layout. Its DRC figure is the router's count, since sign-off's
DRC had not finished when the record was written. R08 mapped adders as
separate boxes and was stopped during repair. R09 is the RTL with wide adds
split over two stages. R10 took R09's placement through the clock trees
and global route of commits ad56283 and 6e6b6ab, with R09's power grid;
its figures are the routed estimate before the repairs of that stage.
R11 is the final run of the frozen RTL (commit 5805a9b) by ``make final gds
views``, with the flow of commit 6e6b6ab to the clock trees and that of
commit 2776bc1 from global route on. Its figures come from the whole sign-off
run of commit 19d71b8 on the final layout, hold being the worst of every mode (``shift``;
0.1 ps at FF in ``func_aged``). Its DRC count is sign-off's on the GDS
rebuilt after the threshold swap stage was fixed (commit f4c2d6c), since
the first GDS had lost the router's patches (see its record). The areas are
those of synthesis, macros included.

R12 ran the repair on R11's routed database (slew and the hold of the
shift paths) with the flow of commit 4b46a1e. Its figures are the repair
session's own before any rerouting, with setup in ``func`` (f) rather than
``func_aged`` and hold the worse of SS and FF with the exceptions between
the clocks lifted. Its detailed route stopped with DRT-1231.

R13 routed R12's repaired database again in full with the flow of commit
1199586, with no router violation. Its figures are the flow's final report
on the extracted layout, hold in ``func`` at FF. The repair's incremental
global route had sent changed nets on long detours, so the layout was not
used and no sign-off check ran on it.

R14 took R11's netlist through the flow of commit 697b74c to the end of
the hold stage at global route and was stopped in detailed routing. Its
figures are the flow's estimate on the global routes, hold being the worst
of SS and FF with the shift paths repaired too.

R15 took R14's global routes through the setup, clock delay and hold
stages of commit 13a6a9c. Its figures are read in the same way as R14's.
Its detailed route was stopped in the seventh pass with 4,492 violations,
most of them in the packer channel, and the DRC column gives that count.

R16 runs the flow of commit 151d54e, with no ties on the macros' pin edges
and a sparser clock trunk, from the floorplan on. Its detailed route ended
with no violation, and ``make signoff`` from a clean clone of commit
dc367ef took it to the GDS, the views and a whole sign-off run. Its
figures come from that run, hold being the worst of every mode (one
endpoint, at SS). At the end of the hold stage at global route the
estimate had read -81.4 ps, -2.89 ns and -12.6 ps.

R17 runs the RTL of commit 41bb6cd, with the dispatcher's head registers
and the write manager's canvas copy, and the flow of commit f79dc1a, with
a second setup repair in the tree stage, a trunk slew target of 42 ps and
an outline for 22% of repair growth. Its figures are read as R14's, at
the end of the hold stage at global route.

R18 runs the RTL of commit 45acb3c, with the carry-select add in the
footprint unit, and the flow of commit be67799, with a placement density
of 0.85, the scan enable tree by location, clock delays bounded by hold
room and a trunk slew target of 40 ps. Its die, computed from the new
netlist, was 407.16 x 271.08 um, above the die area limit, so its figures
are read after the clock delays at global route, where it was left. R19
repeats it on the frozen outline with commit b5cd975 and had reached the
end of the tree stage. Both are recorded in
``runs/r18_density_carry_select.rst``.

R20 runs the RTL of commit 73af971, whose walker brings values outside the
programming rules into range, with the flow of commit 0b040d9, which keeps
half of a strip along the AXI input pins free in global placement, from
synthesis on in an empty build folder, and the hold stage at global route
of commit a379e0f, which delays pclk at its root again before the hold
repair. Its figures are the estimate at the end of that stage, after the
hold buffers were legalized and their nets routed, hold being the worse
of SS and FF. Its overflow is that of the first global route, since the
incremental route at the end of the hold stage printed none. Its
detailed route was stopped after the second pass with 177,223
violations, because the cells filled 92.8% of the densest tenth of the
10 um bins (``runs/r20_outside_rules_port_room.rst``).

R21 repeats R20 from the floorplan on with the flow of commit 0d57244,
which places at a density of 0.70 (``runs/r21_placement_density.rst``).
R22 repeats R21 from synthesis on in an empty build folder. Its setup
figures are the flow's own timing on the extracted routes after the
threshold swaps, its hold figure the worse of SS and FF after the repair
on the routed database, and its DRC figure the detailed route's router
violations; the route of the repaired nets had not run
(``runs/r22_tree_stage_density.rst``).

``runs/signoff.csv`` holds the main figures of R16's whole sign-off run,
written by ``signoff run --record``. The record check of a later run
compares its figures with them.
