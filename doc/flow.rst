.. ------------------------------------------------------------------
.. flow.rst
.. Implementation flow from RTL to placed database
.. ------------------------------------------------------------------

====================
warp_engine flow
====================

The block is synthesized by OpenROAD-flow-scripts and then placed by the
project's own OpenROAD stages in ``flow/``. Each stage is a plain Tcl script
that reads the database of the stage before it, finds its objects by query
and writes a database of its own. All products go to ``build/flow/rtl/``.
The stages run in the order of the table below, and ``make place`` runs them
all.

1 Stages
========

The stages and what each one writes are listed below.

=========================== ===================== ============================================
Stage                       Script                Writes
=========================== ===================== ============================================
Synthesis                   ``flow/config.mk``    ``synth.v``, ``reports/synth_stat.txt``
Floorplan                   ``floorplan.tcl``     ``2_1_floorplan.odb``, ``reports/floorplan.txt``
Macro placement             ``macro_place.tcl``   ``2_2_macro_place.odb``
Pins                        ``pins.tcl``          ``2_3_pins.odb``
Power grid                  ``pdn.tcl``           ``2_4_pdn.odb``
Taps and end caps           ``tapcell.tcl``       ``2_5_tapcell.odb``
Scan replacement            ``scan.tcl``          ``2_6_scan.odb``, ``reports/scan.txt``
Global placement            ``global_place.tcl``  ``3_1_global_place.odb`` and ``.def``
Scan stitching              ``scan_stitch.tcl``   ``3_2_scan_stitch.odb``, ``.def`` and ``.v``,
                                                  ``reports/scan_chains.txt``
Timing repair               ``repair.tcl``        ``3_3_repair.odb``
Detailed placement          ``detail_place.tcl``  ``3_4_detail_place.odb`` and ``.def``,
                                                  ``reports/setup_slow.rpt``, ``cells.txt``
Clock trees and repair      ``cts.tcl``           ``4_1_cts.odb``, ``reports/cts_tree.txt``
Global route                ``global_route.tcl``  ``5_1_grt_route.odb`` and ``.segments``
Slew and setup repair       ``grt_repair.tcl``    ``5_1_grt_setup.odb`` and ``.segments``
Slew repair, clock delays   ``grt_skew.tcl``      ``5_1_grt_skew.odb`` and ``.segments``,
                                                  ``reports/useful_skew.txt``
Hold repair, leaf guides    ``grt_hold.tcl``      ``5_1_grt.odb``, ``reports/grt.txt``
Detailed route              ``detail_route.tcl``  ``5_2_route.odb``
Routed parasitics           ``extract.tcl``       ``5_3_eco_routed.spef``
Threshold swaps for setup   ``eco.tcl``           ``5_3_eco.odb``, ``reports/eco_slack.txt``
Slew, cap and hold repair   ``eco_repair.tcl``    ``5_4_eco_repair.odb``, ``reports/eco_repair.txt``
Route of the changed nets   ``eco_route.tcl``     ``5_5_eco_route.odb``, ``reports/eco_route.txt``
Fill                        ``fill.tcl``          ``5_6_fill.odb``
Final reports               ``report.tcl``        ``6_final.odb`` and ``.def``
Views, one corner a session ``views.tcl``         ``views/CORNER/``
=========================== ===================== ============================================

Every run of the chain passes through the two repair stages on the routed
database. They change nothing where nothing fails, and the router then
routes only the nets that the repair took up (see 2.7).

A stage is run again when the content of one of its inputs changes, which
includes the database before it, its script, ``flow/settings.tcl`` and, for
the timed stages, the constraints. The Makefile keeps a hash of these inputs
for every stage in ``build/flow/rtl/stamps/``, so a changed date alone
rebuilds nothing. Logs are written to ``build/flow/rtl/logs/``. Every stage
runs at eight threads, detailed routing at fourteen and the repair on the
routed database at six, because placement, repair and routing give
repeatable results only at a fixed thread count.

Synthesis maps to the slow (WC) Liberty views and to LVT cells alone. RVT
is read for the ICGx4 cell that ``clock_gate`` instantiates, but every
other RVT cell is on the don't-use list, and SLVT is left to timing repair.
DFFHQx4 is on the list too, because it has no scan twin. Yosys builds
Booth multipliers and carry-save adder trees (``-booth -arith_tree``) and
skips its own quick ABC pass, and ABC maps for a delay target of 580 ps.
That target is the 943 ps cycle less uncertainty (30 ps), clock to output
(90 ps) and setup (40 ps), divided by the aging and OCV derates (1.092 x
1.05), less 15% for wires. The platform's adder map is not used, because
its ripple chains of FAx1 cannot be restructured by ABC. The RTL is read
by the slang frontend, since it uses packages and packed structures.

The timed stages load the slow (SS) and fast (FF) corners together and the
``func_aged`` constraints. The SRAM macros have a typical view only, which
is loaded into both corners.

ABC drives large fan-outs through chains of buffers, each taking ten
loads and the next buffer. Before global placement, ``repair_timing``
therefore removes the buffers on failing paths and sizes up their drivers,
with no wires yet, as the stock flow does at its floorplan stage.

Global placement is routability-driven and targets a cell density of
0.70. The clock trees and the repairs add about ten points to the densest
10 um bins, and at a target of 0.85 the densest tenth of them was 92.8%
full before detailed routing, which then did not converge. The bin
density is therefore reported in ``cells.txt`` and with every slack line
from the tree stage on. In timing-driven mode the placer
repairs and rebuffers the whole netlist at every timing iteration, and on
the full netlist the first iteration had not ended after 40 minutes, with
its changes kept or virtual. ``repair.tcl`` therefore repairs timing on the
placed result, at both corners. The setting ``timing_driven_place`` turns
the mode back on. After ``repair_timing``, every cell on a failing path is
given its SLVT twin, worst paths first, until SLVT cells make up 27% of the
instances, and ``repair_timing`` runs again. The cap leaves room below the
specification's 32% for the clock trees and hold buffers. Hold is not repaired before the clock trees are built,
because ideal clocks give no useful hold figures.

2 Floorplan
===========

2.1 Outline
-----------

The die is a rectilinear L, drawn as a six-vertex polygon. Its bounding box
is W x H with W = 1.5 H, and the north-east corner of 0.4 W x 0.5 H is
removed. The core is the die less a margin m of 2.16 um on every side, so
its area is (1.5 H - 2m)(H - 2m) - 0.3 H^2. Routing obstructions on every
layer and a placement blockage close the notch as well, because the global
router and the grid generator work on the bounding box.

The outline is derived from the measured cell and macro areas in
warp_engine specification, section 9.1, and is frozen at 406.08 x 270.54 um
(``frozen_die_height`` in the settings). The floorplan still computes the
height that the present netlist would need at 54% with the 22% repair
allowance, and writes it to its report beside the frozen one without using
it.

2.2 Macros
----------

The macros are placed by region, as listed below. Banks are grouped by the
lane index in their instance names.

=============================== ============================ ===============
Macros                          Region                       Orientation
=============================== ============================ ===============
Lane 0 banks (4 x 256x32)       west leg, north edge, row    MY R0 MY R0
                                centred at x = 0.30 W
Lane 1 banks (4 x 256x32)       west leg, west edge, row     MY R0 MY R0
                                centred at y = 0.25 H
Output buffers (2 x 64x256)     foot, packer channel         MY R0
                                centred at x = 0.75 W
=============================== ============================ ===============

All macro pins lie on the west edge in R0, so MY turns a macro's pins to the
east. Each row of banks is two pairs whose pins face a shared channel of
8.64 um. A bank has 75 signal pins, so the channel carries 150, and holds
the capture registers of both banks. The output buffers face a packer
channel of 20 um, which carries 1,042 pins. That width follows from the
vertical tracks that the pins turn into: M3, M5 and M7 give 1/0.036 +
1/0.048 + 1/0.064 = 64 tracks per um, of which about 80% are free of power
and blockage, so 1,042 pins need 1,042 / 51 = 20.4 um. The output buffers
stand 10.8 um above the south core edge, so that the write manager and the
AXI write pins have a strip below them.

Every macro has a halo of 2.16 um, within which rows are cut. Soft
blockages of 4.32 um keep logic out of both mouths of every channel.

2.3 Pins
--------

The pins are spread evenly and in order over the spans below, given as
fractions of W along the south edge and of H along the west edge. No pin is
placed on the north or east edges or on the two edges of the notch.

=============================================== ======== ==============
Ports                                           Edge     Span
=============================================== ======== ==============
``clk``, ``rst_n``                              south    0.43 (clock root column)
``axi_rd_*``                                    south    0.20 to 0.50
``axi_wr_*``                                    south    0.52 to 0.98
``pclk``, ``presetn``, ``apb_*``, ``irq``       west     0.60 to 0.90
``scan_en``, ``scan_in``, ``scan_out``          west     0.52 to 0.58
=============================================== ======== ==============

South pins are on M5 and west pins on M4. The pin placer of this OpenROAD
stops on the L-shaped die, so ``pins.tcl`` places every pin itself.

2.4 Power grid
--------------

The grid is built of the layers below. M6 and M7 carry no straps, only the
stacked vias from M5 to M8, and are left to signals and clock trunks.

======== =================== ========= ========= ===================
Layer    Use                 Width     Pitch     Connects to
======== =================== ========= ========= ===================
M1, M2   followpin rails     0.018 um  0.54 um   each other
M5       ties                0.12 um   10.8 um   M2, M8
M5       ties beside macros  0.12 um   one pair  M2, M8
M5       macro grids         0.12 um   2.16 um   macro M4 pins, M8
M8       mesh                0.544 um  4.0 um    M5, M9
M9       mesh, block pins    1.6 um    12.0 um   M8
======== =================== ========= ========= ===================

A core tie that falls in a macro's halo is cut out, so a row that ends at
the halo can lie up to a tie pitch from the nearest tie. On R11 the static
drop peaked at such row ends beside the west output buffer, 10.5 um from
the tie at x = 234.4 um. A tie pair is therefore placed 0.5 um outside each
west and east halo edge whose nearest core tie is more than 2 um away (the
settings ``edge_strap_gap`` and ``edge_strap_reach``). With R11's placement
and power, the grid rebuilt in this way read 0.94% on VDD and 2.24% on VSS,
against 2.51% and 2.86% for the grid without these ties (run R13).

The edge that holds a macro's pins gets no tie pair. In the packer channel
both pin edges had one, and their via stacks from M2 to M5 at every rail
took the M3 and M4 tracks that the 1,042 pin wires need, so the detailed
route stopped converging with over 4,000 violations in the channel (run
R15). The rows in the channel end 6.0 and 9.7 um from its core tie, and
R11's drop, with no ties beside any halo, was within the limit there.

The vias from M5 to M8 use a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, because pdngen's default arrays break the V6 spacing rule
and the GDS check of V8. M8 and M9 are given the resistances of the
extraction rules (8.4e-3 and 8.9e-3), which the kit's technology leaves out,
so that the grid analysis can run.

The stacked vias from M5 to M8 carry the M8 strap's width up through M6 and
M7. With 1.6 um straps on M8, R07's GDS had 324 M6.W.2 markers (M6 wider
than 640 nm across) and 51 V7.M7.EN.1 markers at these stacks. The M8
straps are therefore 0.544 um wide at a third of the M9 pitch, which keeps
the same metal on M8. The grid alone, with the macros and without cells,
was streamed and passed sign-off's drc check with no marker in either rule.
The mesh pitch is still to be set by the IR analysis.

2.5 Scan replacement
--------------------

Synthesis maps every flop to DFFHQN, and OpenROAD's own scan replacement
fails on this kit. ``scan.tcl`` therefore rebuilds each DFFHQNx1 to x3 as
SDFH of the same drive and threshold voltage. SI is tied to the flop's own
QN, so a flop holds its state while shifting until the chains are stitched.

SE is fed from ``scan_en`` through two levels of BUFx4, each driving 32
loads, with the flops grouped in name order so that a group stays within one
unit. A single net to all SE pins would make placement rebuild its Steiner
tree at every resize of a flop, which stalled timing-driven placement of
the full netlist for over 45 minutes. Once the cells are placed,
``scan_stitch.tcl`` replaces that tree with one by location. The SE pins
are cut, across the longer side each time, into regions of 16, each fed by
a BUFx4 at its centre, and the leaf buffers into regions of 16 under trunk
buffers in the same way. On R16's layout a group in name order, in the
dispatcher's storage, spanned 51 um and was routed in 187 um, and most of
the 109 slew misses of that layout were on such nets. ``repair.tcl`` and
every later electrical repair (``repair_electrical`` in ``load.tcl``) run
with the case analysis of ``scan_en`` lifted, because ``repair_design``
passes over nets that a case value holds constant. Before, only the
repair after placement did so, and the tree had no repair on the routes.

2.6 Scan chains
---------------

``scan_stitch.tcl`` stitches the chains after global placement, so that
repair buffers their nets. Each flop's clock net is followed back through
buffers and clock gates to ``clk`` or ``pclk``. The ``pclk`` flops come
first and the ``clk`` flops after them, and the list is cut into twelve
chains whose lengths differ by at most one flop. Each domain's share is
split into regions of exact flop count, cut along the longer side each
time, and every region is walked in a serpentine. The one chain that holds
flops of both domains passes through a DLLx1 lockup latch placed beside the
last ``pclk`` flop and clocked by it. No chain ends on the first stage of a
synchronizer. ``scan_in[i]`` drives the head of chain i and the last QN
drives ``scan_out[i]``, so every chain inverts at each flop.
``reports/scan_chains.txt`` lists each chain's length, head, tail and
lockup latch.

``make scan-shift`` shifts 64 random bits, followed by zeros, through every
chain of the stitched netlist in Icarus with the kit's cell models, and
checks that each ``scan_out`` shows them after exactly the chain's length,
with the inversion of each flop. It prints SCAN PASS or SCAN FAIL with a
line per chain.

2.7 Clock trees and routing
---------------------------

``cts.tcl`` disconnects the SRAM clock pins, places a buffer beside the
``clk`` pin and the root buffer straight above it at 44% of the height,
and puts a buffer beside every clock gate. Both trees are then built with
a buffer every 40 um along the trunk and clusters of at most ten sinks, with
their trunk nets estimated on M6 and M7. Each SRAM clock pin is hung on the
register tree through a leaf buffer of its own. Nets whose clock slew
exceeds the target (45 ps at the leaves, 40 ps on the trunk) get a stronger
driver or new buffers. The trunk target follows from R16's final layout,
where the routed trunk slew reached 54.5 ps at SS and 57.3 ps at FF where
this estimate had given 48.1 ps. Routing thus added up to 19%, so the
limit of 50 ps allows 42 ps here, and since R17's repair ended 1.5 ps above
its target of 42 ps, the target is 40 ps.

The insertion delay counts against setup through the derates, since about
14% of the part of the tree that a launch and a capture register do not
share is lost to OCV and aging. On R15's placement a buffer every 20 um
gave a mean ``clk`` latency of 513.7 ps at SS, and every 40 um 420.0 ps,
with the skew at 27.1 ps, the worst clock slew at 48.1 ps and setup with
the tree built at -133.5 ps instead of -178.9 ps (R16's record).

Two corrections follow the builder. The tree builder balances gated against
ungated branches only coarsely, and on R09's netlist it left 68 ps of skew
at SS (81 ps with a buffer every 30 um). Every branch whose latest sink is
at least 15 ps ahead of the clock's latest sink therefore gets a pad buffer
(``BUFx4_ASAP7_75t_SL``) at its input, searched from the root down, in up
to four rounds. This took the skew of ``clk`` to 26.5 ps with 414 pads
(run R10). The ``pclk`` tree is then delayed at its root until its mean
latency equals that of ``clk``, because in ``shift`` both clocks come from
one tester clock and every crossing from ``pclk`` to ``clk`` becomes a
hold path. On R07's layout these paths missed hold by up to 87 ps.

The constraints are read again with the tree built. Slew and capacitance
are repaired with a 20% margin, because R07's routed data slews came out
far above the placed estimate, and setup and hold are repaired with both
corners loaded, followed by a second slew repair for the hold buffers.
That slew repair buffers the critical nets again, and on R16's trees it
took setup at SS in ``func_aged`` from -57.3 to -116.0 ps. Setup is
therefore repaired once more without buffer removal, and a last slew
repair follows. On R16's saved database the two ended at -71.3 ps (TNS
-2.76 ns) after legalization, against -112.2 ps (TNS -9.41 ns), with no
slew or capacitance violation.
``global_route.tcl`` gives the trunk nets a rule of double spacing on M6
and M7, keeps leaf nets on M2 to M5, and routes globally. Left to itself,
the router fills M2 to M4 first, although their resistance is two to four
times that of M6 and M7. On R10's trees that put 51% of M2 in use against
3% of M7, and setup at SS fell from -57 ps after the tree to -286 ps on the
routed estimate. The 30% most critical nets are therefore routed with the
layers' resistance in their cost (``-resistance_aware``), which read -87 ps
on the same database. The routes are written out, and ``grt_repair.tcl``
reads them back in a new session, because R10's slew repair made no
progress in 47 minutes right after the route in the same session. Read
back, the same repair took 14 minutes on R11's routes. It repairs slew and
setup, then once legalizes the moved cells and routes their nets again,
and writes the routes out once more.

The setup repair runs without buffer removal, because removing a buffer
joins the nets that the slew repair had split. On R11's global routes the
setup repair with removal left 608 pins over the slew limit, which became
most of the 650 slew misses of its final layout. On R14's routes it ended
at -133.5 ps (TNS -3.87 ns) at SS in ``func_aged`` with removal and at
-92.5 ps (TNS -7.61 ns) without it. ``grt_skew.tcl`` then reads the
routes back in a session of its own and first repairs the slew that the
setup repair's resizing left. ``useful_skew.tcl`` then gives a later clock
to every register that misses setup, or meets it by less than 10 ps,
while its outputs keep at least 20 ps of slack after the delay. A
``BUFx2_ASAP7_75t_R`` is placed between its leaf net and its clock pin, and
a second one in series in a later round, in up to three rounds. No pin is
delayed beyond 65 ps past the clock's earliest sink, which keeps the skew
under 80 ps. Registers on a path to or from a port are held to 20 ps past
the mean arrival, since sign-off holds them within 30 ps of it. A delay
also stays within the worst hold slack of the register's data inputs at
either corner, less the 15 ps hold margin, because a hold buffer there
would slow the very paths that the delay is meant to help. The scan input
is left out of that bound, since its hold is repaired on the shift path
alone. Without the bound, R17's delays took hold at SS from -29.6 to
-51.5 ps. On R14's routes 1,297 buffers in three rounds took the TNS
from -7.61 to -0.65 ns.
The worst endpoint, lane 1's ``probe_last``, had no room at its output and
stayed at -92.5 ps. Each round's buffers are added inside an incremental
global route, which legalizes them and routes their nets before the next
round is timed. Added in the setup stage's session without it, they left
the changed leaf nets without routes, and the legalization crashed in the
global router's callback (run R15). A slew repair after an incremental
global route stops with EST-0104, so that repair comes first.

``grt_hold.tcl`` reads the routes back and
repairs hold in a session of its own. With a legalization and incremental
route after each repair, R11's hold repair placed fewer than 100 buffers a
minute, and stack samples showed each of its updates running the router's
overflow check over the whole grid. After slew and setup repair in the
same session, with one legalization at the end, it placed about 175 a
minute and took 68 minutes, and that stage took 131 minutes in all. In a
session of its own after the slew and setup stage, hold repair found 3,187
endpoints that missed hold, placed 1,195 buffers and left 14.1 ps of slack
at FF, in 12.5 minutes with the legalization and reroute (run R11).

The clock delays of the setup stage make clk's mean latency later than the
tree stage left it, so the hold stage first adds buffers at the pclk root
again, when the means differ by more than 8 ps at SS, until they agree. On
R20 clk's mean had moved 65.4 ps past pclk's, and three buffers took the
gap to 2.4 ps. Before that change, in ``shift`` the descriptor bits of the
register file missed hold at their capture registers in the crossing
by up to 91 ps at FF, and the hold repair placed 9,459 buffers, most of
them on those bits. Legalized among the other cells, they left a global
route that had not converged after four hours. With the pclk delays the
repair placed 4,233 buffers.

In ``shift`` both clocks come from the tester clock, so the hold stage
lifts the ``func`` hold exceptions between ``clk`` and ``pclk`` for its
repair, while the maximum delays between them stay in force. R11 had left
1,869 shift endpoints short of hold at FF, and the repair on the routed
database of R12 found 1,957 such endpoints. The hold stage then legalizes
the cells and routes their nets again, checks antennas and stops when a
leaf net has guides above M5.

After detailed routing, ``extract.tcl`` extracts the routed database in a
session that writes only the parasitics, and ``eco.tcl`` reads them with
the routed database and swaps the cells of the worst failing setup paths to
their SLVT flavor, in up to ten rounds of 300 paths. The swaps stop where
SLVT cells make up 27% of the logic instances (taps and fillers left out),
which leaves room below the specification's 32% for the repair that
follows, and ``scripts/check_floorplan.py`` counts the share on the final
layout in ``make signoff``. Extraction orders
every net's wire again and drops the router's patch rectangles. On R11 the
database written after it had none of the 502,068 patches that R07's final
DEF held, and sign-off's DRC found 82,241 V1.M2.EN.2 markers, in the 203
windows it drew, at stacked first and second vias. The three flavors of a
cell share its outline and pin shapes, so no wire moves and only the GDS
changes. A cell whose output has less than 10 ps of hold slack keeps its
flavor. On R07's routed database two such rounds took the total negative
slack at SS from -85.4 to -49.4 ns and left hold at FF as it was (-22.2
ps). The resizer's own swap move crashed on the routed database in the
global router's callback.

``eco_repair.tcl`` then repairs slew, capacitance and hold, shift paths
included, on the routed database with the same extracted parasitics. It
lifts the ``func`` hold exceptions between ``clk`` and ``pclk`` and
leaves ``scan_en`` free, while the ``func`` clocks and the maximum delays
between the domains stay in force, so no repair may cost ``func`` setup.
Nets whose driver has less than 50 ps of setup slack are kept from
buffering during the slew repair, since buffers on them cost the first
trial 10.6 ps of setup in ``func``. Every cell on a clock net is held in
place while the new cells are legalized. The nets of new and moved cells,
and of every cell that abuts one in its row, lose their wires and are
routed globally again in the same session. ``eco_route.tcl`` then routes
only those nets in detail, in a session of its own, and every other net
keeps its wires. It also takes up the wires of the signal nets that the
main detailed route's last violations name (``reports/route_drc.rpt``),
and of every net on a cell within 1 um of such a violation, and routes
them with the others, so that the router can choose other access points
and tracks there. Where nothing failed, nothing is changed and nothing is
routed.

Two earlier forms of these stages stayed outside the chain. Routed
incrementally with only the changed nets unrouted, R13's router stopped
twice at 60% of its first pass with DRT-1231, on the scan enable pin of a
dispatcher flop whose net the repair had not touched. R13 then removed
the wires of every net and routed the whole database again along its
global routes. That route took 99 minutes and ended with no violation,
but the layout missed setup at SS by 419 ps in ``func_aged``: the
incremental global route had sent the changed nets along long detours,
and one net of the worst path grew from 52.6 um, mostly on M6, to
281.5 um, mostly on M3. The present stage takes up the abutting cells'
nets as well, because a new neighbour changes a pin's access. Should the
router stop all the same, the nets of the cell that it names and of every
cell within 2 um of a change, then 10 um, are taken up and the route is
run again, and a third stop fails the stage.

``make signoff`` runs ``signoff run`` on the final database and GDS,
``scripts/check_clock_tree.py`` (clock slew at every pin of both trees,
skew, and tree layers, at each corner and mode), ``scripts/check_floorplan.py``,
the scan shift simulation on the final netlist and the four-state reset
check, and fails if any of them fails. The project's checks read only the
final layout and the RTL, so they run beside ``signoff run`` on four of
the cores, and ``signoff run`` gets the other eleven. Their logs are
printed after it ends.

3 Constraints
=============

The constraints are kept by mode in ``constraints/``. ``clocks.sdc`` holds
the clocks, derates, limits, drivers and loads, and ``ports.sdc`` the port
budgets and the asynchronous resets. Each mode file sets the periods, the
case value of ``scan_en`` and its own exceptions, as listed below.

=========== ================ =============== ========== ===================================
Mode        clk / pclk (ps)  Cell derate     scan_en    Own constraints
=========== ================ =============== ========== ===================================
func        943 / 10000      0.95 / 1.05     0          crossings bounded to 943 ps
func_aged   943 / 10000      0.95 / 1.092    0          as func
shift       10000 / 10000    0.95 / 1.05     1          scan ports, 4000 ps in and out
=========== ================ =============== ========== ===================================

Net delays are derated by 0.95 and 1.05 in every mode. The SRAM macros take
0.90 and 1.10, and 1.144 late in ``func_aged``. Every input is driven by a
BUFx4 (``BUFx4_ASAP7_75t_R``), and every output drives 4 fF, which stands
for one receiver and about 20 um of wire to the interconnect. The AXI
budgets are 380 ps and the APB and interrupt budgets 5.5 ns, counted from
the mean clock arrival at the registers.

4 Checks
========

``make ci-place`` runs synthesis and the stages through scan stitching.
It then reads every mode's constraints in a fresh session and fails on any
warning while they are read (a name that matches nothing), on an
unconstrained endpoint, an unclocked register, a loop, or a port without a
delay that drives logic. It also fails on a macro that is not fixed, leaves
the core, enters the notch, overlaps another or is rotated, and on a supply
pin that is not connected or a grid that is broken. In ``shift``, OpenSTA
passes no clock edge through an ICG whose SE is held high, so for this check
the case value of ``scan_en`` is moved to the SE pins of the scan flops.
``signoff run --early`` and ``scripts/check_floorplan.py`` follow.

``scripts/check_floorplan.py`` holds the placed DEF to the floorplan: the
L and its proportions, utilization of the L within 5 points of 54% (on a
placed DEF with the repair allowance added to the cell area), macro
halos, regions and orientations (R0 or MY), the packer channel, pin edges,
signal layers of M7 and below, the M8 and M9 mesh with no straps on M6 or
M7, and scan replacement. ``--chains 0`` expects the chains to be
unstitched, and ``--chains 12`` traces twelve chains from ``scan_out`` back
to ``scan_in``, balanced within one flop, with every scan flop on one chain
and no chain ending on a synchronizer's first stage.

``make ci-place`` and ``make check-place`` pass ``--planned``, and
``make signoff`` checks the final layout's own utilization. R16's
stitched DEF read 54.5% with the allowance of its flow (10%), and the
same DEF with a settings file that allows 40% read 67.3% and failed.

5 Results
=========

The figures below come from run R11 (runs R11), the frozen RTL of commit
5805a9b with ``LANES`` = 2. They are placement estimates with ideal clocks,
and the SRAM timing rests on the typical-only view. Setup is taken at SS in
``func_aged``, with OCV, aging, uncertainty, scan flops and clock gates in.

=========================================== ====================
Figure                                      Value
=========================================== ====================
Synthesized instances                       244,371
Instances after detailed placement          272,478
Utilization of the L (cells, taps, macros)  53.7%
LVT, RVT, SLVT share of instances           87.2%, 6.0%, 6.8%
Setup WNS, ``clk``                          -40.6 ps
Setup TNS, all groups                       -1.04 ns
Scan chains                                 12, of 2,309 or 2,310 flops
=========================================== ====================

R11's global route stages (commit 88cd91e) ended with no overflow, at
-64.7 ps of setup (TNS -6.3 ns) at SS and -10.3 ps of hold at FF on the
routed estimate, with 314,964 instances. The run record gives each step.

The stages after placement were run on R05's netlist (runs R07), at eight
threads. The clock trees took 41 minutes, global route with its hold
repair 80, detailed routing 104 (at most 33 GB, no violation left), fill,
extraction and the final reports 20, the GDS 5 and the three views 4.
Routed and extracted, that netlist lost about 150 ps of setup against its
placed figure. Its clock slew exceeds 50 ps on trunk wires, and 13,423
data pins exceed 100 ps, since no slew repair runs after the clock trees.

``make ci-place`` took 24 minutes in the clean-clone CI run of commit
34968df: synthesis 10, the floorplan stages and global placement with its
pre-placement repair 9, scan stitching under 1, the constraint checks 2,
and ``signoff run --early`` with ``scripts/check_floorplan.py`` 3. The
whole CI run took 30 minutes then, 23 minutes for commit 4b2b0ea and 25.5
minutes for commit 116c12a and 25.7 minutes for commit 88cd91e, whose
clean-clone runs passed with an empty HOME while flow runs shared the
machine.

6 Hand-off
==========

``make handoff`` builds the hand-off views and the final run's reports
into ``build/flow/rtl/handoff/``. It reads the final layout as it stands,
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` with the
``klayout.lyt`` of the ``gds`` rule, and hashes these files instead of
making them, so a final layout copied from another run builds no stage of
the flow. The clock tree check of ``make signoff``
(``build/own_checks/clock_tree.log``) must be there and newer than the
layout; it is quoted, not run again. Each openroad session loads one corner
at three threads, and every step holds one lock, so one step runs at a time
even under ``make -j``.

=============================== ==================================================
File                            Made by
=============================== ==================================================
``gds/warp_engine.gds``         ``scripts/handoff_gds.py``: ``6_final.gds`` less
                                the layer of no mask (31/0) on which the DEF
                                reader draws the placement blockages, one of
                                them over the whole notch; then checked for one
                                top cell, the L on 235/0, no shape in the notch
                                and every filler, decap and tap
``lef/warp_engine.lef``         ``scripts/handoff_lef.py``: the signal pins of
                                ``write_abstract_lef``, VDD and VSS on their M9
                                and M8 straps, obstructions over the L on M1 to
                                M9 with each pin cut out, and the L as an
                                OVERLAP polygon, last
``lib/warp_engine_C_M.lib``     ``flow/handoff_model.tcl``: ``write_timing_model``
                                at SS, TT and FF in ``func`` and at SS in
                                ``func_aged``, with ``set_driving_cell`` held
                                back, and VDD and VSS made ``pg_pin`` groups
``netlist/warp_engine.v``,      ``flow/handoff_abstract.tcl``: ``write_verilog``
``warp_engine.pg.v``            without the cells that have no signal pin, the
                                second with supply pins
``spef/warp_engine_C.spef.gz``  ``6_final.spef`` for SS, TT and FF
``sdc/warp_engine_M.sdc``       ``scripts/handoff_sdc.py``: the mode's files of
                                ``constraints/`` inlined, each
                                ``at_mean_arrival`` replaced by its register
``reports/``                    ``flow/handoff_report.tcl``: slack by path group,
                                the worst paths, transition and capacitance,
                                clock latency and skew
``summary.txt``, ``checks.txt`` ``scripts/handoff_summary.py``: one page of the
                                figures, and every check
=============================== ==================================================

``write_timing_model`` moves every ``set_timing_derate`` aside while it
builds a model, so the models hold no OCV derate, and one written with the
``func_aged`` constraints equals the ``func`` one byte for byte. The aged
model is written from copies of the SS libraries whose cell delay tables
are scaled by 1.04 (1.092 / 1.05 on cells, 1.144 / 1.10 on the SRAMs), read
for max analysis only, under the ``func`` constraints. The report sessions
read the SEQ libraries as sign-off reads them, with the open gate's
condition taken off the ICG cells' clock arc, so that ``shift`` times the
registers behind the clock gates.

The port budgets count from the mean clock arrival at the registers, which
sign-off's ``at_mean_arrival`` turns into a reference register with one
corner loaded. The standalone SDC names one register for all corners, the
one nearest the mean at every corner, as ``at_mean_arrival`` ranks them with
several corners loaded.

Every view is read back: the LEF with the kit's technology as it is and with
its OVERLAP layer restored, each model, both netlists linked, each SDC on the
netlist with no message, and the SPEF on the netlist with every driver
annotated. The LEF check (``scripts/handoff_check_lef.py``) must also fail
on ``write_abstract_lef``'s own output. The summary compares the standalone
SDC with the constraints that the report sessions held, the aged model's
delays with the ``func`` model's, and the aged libraries' setup with that of
``func_aged``, and the target fails when any check fails.

On R16's final layout the target took 40 minutes at three threads, at most
4.8 GB: the six report sessions about 4 minutes each, the four model
sessions about 3, the abstract and netlists 1, the read-back checks 3 (2 of
them the SPEF on the netlist), the GDS and the SPEF half a minute each. A
second run with nothing changed only hashes the layout. Its figures equal
sign-off's: setup -94.7 ps at SS in ``func_aged`` (71 endpoints), hold
-8.9, -9.9 and -8.9 ps at FF in the three modes, 109 data pins over the
slew limit at SS.

For the SoC: the kit's technology LEF has its OVERLAP layer commented out,
so the outline reads only where the SoC defines it; the SRAMs' Liberty has
no supply pins, so a timing tool warns on the macros' VDD and VSS in the
netlist with supply pins; and the models hold no OCV derate (the aged one
holds the aging alone), so the SoC's constraints must derate the block's
arcs, whose setup and hold checks a -cell_delay derate does not reach.
