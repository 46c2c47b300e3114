.. ------------------------------------------------------------------
.. verification.rst
.. Test plan of the warp engine testbench
.. ------------------------------------------------------------------

==============================
warp_engine verification plan
==============================

The warp engine is verified at its ports by one self-checking testbench,
``warp_engine_tb``. It is written from the interface specification
(warp_engine interface) and the generated cases (warp_engine reference
model, section 2), without reference to the RTL. The design stands once as
``dut`` with its default parameters. It is driven by an APB4 manager and
answered by an AXI4 memory model on both ports, while a bus monitor checks
every transfer. Each run programs one or more frames from a case, starts
them, and compares the canvas in the memory model with the case's expected
pixels.

1 Testbench
===========

1.1 Files
---------

The files are listed below in compile order. They follow the RTL files of
the design.

========================== ================================================
File                       Content
========================== ================================================
``tb/warp_bench_pkg.sv``   register map, verdict, memory array, expected
                           pixels and source buffers of the running frame
``tb/apb_master.sv``       APB4 transfers, PREADY check during ``presetn``
``tb/axi_memory.sv``       AXI4 memory model of both ports, with random
                           READY and VALID, latency and SLVERR injection
``tb/axi_monitor.sv``      AXI protocol, address and pixel checks, frame
                           counts and the throughput marks
``tb/warp_engine_tb.sv``   clocks, resets, design, case readers and runs
========================== ================================================

1.2 Clocks and resets
---------------------

``clk`` runs at the period given by ``+period_ns`` (0.943 ns in every
sign-off run), split into whole picoseconds so that the period is exact.
``pclk`` runs at 10 ns, with a phase that follows ``+seed``, so the two
clocks are asynchronous and meet at different phases in different runs.
Both resets are held low from time zero for at least 110 ns and released
on a falling edge of ``pclk``. Nothing is judged before a reset has acted,
because gate-level runs start from random state.

The test sequence changes the APB inputs and the resets away from rising
edges and samples the outputs on falling edges. Verilator lets an
assignment that a waiting process makes on a rising edge reach the
design's flops on that same edge, so driving there would move an input one
cycle early. The memory model and the monitor are clocked processes on the
rising edge with nonblocking assignments, which Verilator orders correctly.

1.3 Memory model
----------------

The memory model holds a sparse array of 32-bit words that both ports
share. Addresses that no case defines read a fixed pattern of the address.
Read bursts are answered in order after a latency drawn per burst, and
write beats are stored as soon as their burst address is known, with byte
strobes. The settings used by the runs are listed below, as percentages of
cycles in which a READY or VALID of the model may be high, and latency in
``clk`` cycles. Random settings are drawn once per run from ``+seed``.

========= ================================== ===============================
Traffic   READY and VALID                    Latency (read, write response)
========= ================================== ===============================
plain     100% on every channel              20, 20
random    30% to 100%, per channel           2 to 80, 1 to 70
heavy     10% to 30%, per channel            10 to 150
========= ================================== ===============================

The model can answer one chosen read burst or write burst of a frame with
SLVERR. It is reset with ``rst_n``, which clears its AXI state (queues,
VALID and READY) but not its contents.

1.4 Checks in every run
-----------------------

The monitor applies the checks below in every cycle of every run, once
``rst_n`` has been low for 16 ``clk`` cycles. A failure prints its cause,
then ``BENCH FAIL``, and stops the run with ``$error``.

============================= =============================================
Check                         Rule
============================= =============================================
handshake                     AR, AW and W VALID stay high, with a stable
                              payload, until READY
reset                         every AXI VALID and READY output is low once
                              ``rst_n`` has been low 16 cycles, and
                              PREADY is low once ``presetn`` has been low
                              6 cycles
burst shape                   addresses are multiples of 32, ARLEN is at
                              most 4, AWLEN at most 3, and no burst
                              crosses a 4 KB boundary
read address                  every read burst lies within one source
                              buffer of the running frame, from SRC_BASE
                              to SRC_BASE + SRC_HEIGHT x SRC_STRIDE - 1
read columns                  every beat of a read burst holds at least
                              one texel of columns 0 to SRC_WIDTH - 1 of
                              its row, for a view whose width and stride
                              keep the programming rules
write address                 every strobed byte belongs to a pixel of an
                              enabled view, and strobes cover whole pixels
write order                   AWVALID of a burst is high no later than
                              WVALID of its first beat, and WLAST marks the
                              last beat by AWLEN
no stray traffic              no AR or AW is issued outside a frame, which
                              runs from the START write until BUSY reads 0
APB                           PSLVERR is high exactly for unmapped
                              addresses, which read 0, and no transfer
                              waits over 256 ``pclk`` cycles
============================= =============================================

After a frame the bench checks that the memory model holds no burst
without its last beat or response. Before a frame every expected pixel is
filled with the inverse of its expected value, so a pixel that is never
written fails the canvas check. The canvas check compares every pixel of
expect.hex with memory and also requires every such pixel to have been
written. STATUS, IRQ_STATUS, ``irq``, CLAMP_COUNT and PIXEL_COUNT are read
after every frame and compared with the case.

1.5 Case files
--------------

The bench reads the case files with ``$readmemh`` from
``tests/cases/NAME/``. It writes regs.hex in order and then CTRL.START
itself. From the same register writes it decodes the canvas, the tiles of
each enabled view and the source buffers, and it checks that the number of
tiles equals info word 7. It holds at most 1024 register writes, 262,144
texels and 131,072 expected pixels per case.

1.6 Assertions in the RTL
-------------------------

The RTL holds the immediate assertions below, which the bench's simulator
evaluates in every run. Each stops the run when it fails, and each was
seen to fail on the bad input given in the table, in a bench run of a
modified copy of the RTL.

================== ======================== =================================
Unit               Rule                     Bad input, and the result
================== ======================== =================================
``probe_lane``     a fill write never meets the fill granted without
                   a probe's bank read      waiting for idle banks: fails in
                                            the mixed and edges runs
``probe_lane``     a job arrives only in    the dispatcher's count of a
                   the cycle of the lane's  lane's probes one short: fails in
                   last probe or when it    all 12 runs
                   is idle
``axi_wr_manager`` the canvas is unchanged  ``active_canvas`` with its low
                   while the write manager  bit toggled every cycle: fails
                   takes or works on a tile in all 12 runs
================== ======================== =================================

2 Runs
======

2.1 Run list
------------

Every run is one ``+test`` entry, and all start from both resets. Runs with
random traffic take ``+seed``. The outside run programs its frames
directly, without a case (section 2.6). Sign-off takes at most 12 runs.
The runs are listed below.

============= ========== ======== =============================================
Run           Case       Traffic  Content
============= ========== ======== =============================================
workload      workload   plain    one frame, full canvas and counts, and the
                                  throughput figures of section 2.2
mixed         mixed      random   four views with TW of 1, 2, 4 and 32, every
                                  probe count, overlapping views and 40-bit
                                  addresses, then the same frame with the
                                  canvas moved to page offset 4000, so that
                                  32-pixel rows are split at a 4 KB boundary
edges         edges,     random   one frame with window rows across 4 KB
              wide,               boundaries, corner tiles and a 26-column
              horizon             footprint at umin mod 8 = 7, then one
                                  frame of footprints at, across and right
                                  of column 4095 of a 4096-texel source and
                                  left of column 0, then one frame with
                                  horizon-crossing and fully invisible
                                  tiles, CLAMP_COUNT of 909
reuse         reuse_a,   random   reuse_b is programmed while reuse_a runs,
              reuse_b             its texels are loaded after reuse_a's done,
                                  and it starts at once. Both canvases are
                                  checked.
reset_core    small,     plain    ``rst_n`` alone in read bursts (5 points
              dot                 from AR to the data, 6 cycles from the
                                  first beat), in a write burst (cycles 0 to
                                  4, 10 and 19 to 22 from AW, up to B), in the
                                  capture handshake (5 points), across the
                                  done crossing (8 points), and while idle
                                  after a one-pixel frame that is the first
                                  since a core reset
reset_cfg     small      random   ``presetn`` alone while idle after odd and
                                  even counts of starts with one abort, in
                                  mid-frame, and in each ``pclk`` cycle of
                                  the capture handshake
reset_both    small      random   both resets together at three random
                                  points of a frame, and overlapping by three
                                  ``pclk`` cycles in both orders
abort         small      random,  ABORT in read bursts (from bursts 1, 4 and
                         slow     7), in write bursts (1, 5 and 9), 0 to 9
                         beats    ``pclk`` cycles after START, while idle,
                                  and at five points around the natural end
                                  of a frame
status        small      plain    register reset values and writable bits,
                                  byte strobes, a write of ones and a read at
                                  every unmapped word of the 4 KiB map, START
                                  without its strobe, a STATUS read and a
                                  second START right after START, descriptor
                                  writes during the capture, interrupt
                                  enables and W1C, and a frame with every
                                  view disabled
errors        errors     random,  a read SLVERR, a write SLVERR, then a frame
                         heavy    under heavy back-pressure
far           far,       random,  largest strides and far canvas corner, one
              backlog    stalls   frame with read data held off for 3000
                                  cycles, one with the write port held off
                                  for 3000 cycles, and an ABORT while the
                                  write port is held off, then a frame of
                                  32-pixel tiles that each need a fill, with
                                  the write port held off for 3000 cycles
outside       none       plain    eight frames outside the programming
                                  rules (section 2.6)
============= ========== ======== =============================================

2.2 Throughput figures
----------------------

The workload run prints the figures below. Cycles are counted on ``clk``
at the AXI write port. The resident run is the first info word 6 pixels
written, which are the pixels of view 0.

================================ ==========================================
Figure                           Definition
================================ ==========================================
``resident_pixels_per_kcycle``   (P - 128) x 1000 / (c2 - c1), where P is
                                 info word 6, c1 the cycle in which the
                                 64th pixel of the run is written, and c2
                                 the cycle in which pixel P - 64 is written
``resident_mean_probes_x100``    info word 5, the model's mean probe count
                                 over the resident run
``frame_pixels_per_kcycle``      pixels written x 1000 / cycles from the
                                 START write to the last write response
``cycles``                       cycles from the START write to the last
                                 write response
================================ ==========================================

A pixel counts when its four strobes are written. The goals are those of
the specification's limits: a resident rate of at least 500 at a mean probe
count between 3.80 and 4.00. The run fails when the resident rate is below
500 at a mean probe count of 4.00 or less, and when more than 160 read
beats (one window of 32 rows of five beats) are accepted during the
resident run, whose tiles share one window.

2.3 Reset runs
--------------

Every reset is held low for 80 ns, the minimum of 8 ``pclk`` cycles, with
both clocks running. Only the second reset of an overlapping pair can be
held up to one ``pclk`` cycle longer. An APB transfer starts in the first
``pclk`` cycle after each release, with its setup phase sampled on the
first rising edge.

After a core reset the bench reads STATUS at once and expects BUSY and
CAPTURE_PENDING clear and CORE_RESET set. A START written next must be
refused with START_REFUSED. Once CORE_RESET clears, FRAME_RESET must be set
and IRQ_STATUS must be 0, and no interrupt may have risen. A reset across
the done crossing must give exactly one of FRAME_RESET and
IRQ_STATUS.DONE. Every core reset is followed by a full frame that is
checked like any other.

The reset_core run ends with the one-pixel ``dot`` case. Its frame is the
first after a core reset, so the core holds the state of that one pixel
when it is reset again while idle. FRAME_RESET must then stay clear, and the
``dot`` frame that follows must write its pixel and end normally.

After ``presetn`` in mid-frame the bench expects STATUS to read BUSY alone,
a START to be refused, and every register to read its reset value, which
is 0. The frame then ends with a full and correct canvas, STATUS of 0, no
done in IRQ_STATUS and no interrupt. When ``presetn`` falls in the capture
handshake, either the frame runs or it never starts, and every pixel that
is written must be correct.

Between tests of each reset the bench waits with no frame running and
checks that no traffic, done or interrupt appears, which catches a start,
abort or done created by a reset.

2.4 Abort runs
--------------

After an abort the frame must end with ABORTED and exactly one done. The
pixels written must form whole tiles at the head of the frame's tile order,
each with its expected value, and PIXEL_COUNT must equal the pixels seen
on the write port. An ABORT while idle must leave STATUS and IRQ_STATUS at
0, and the next frame must run in full. An ABORT that meets the natural end
of a frame may or may not set ABORTED, but the frame must be complete and
give one done, and the frame after it must run in full without ABORTED.

2.5 Edge cases
--------------

The far run uses the ``far`` case (warp_engine reference model, section
2.3), whose canvas and source strides are 1,048,544 bytes, the largest
that the stride fields hold. Its first view ends at canvas pixel 4095 in
both directions, and its window rows start at every radix-4 digit of v0.
Its second view has u above and v below the 24-bit position range, so both
saturate. The third view has one-pixel tiles, and the fourth a horizon that
is visible above and to the right of the diagonal. Its horizontal tile
edges are therefore crossed with the right corner visible and its vertical
edges with the top corner visible, the reverse of the ``horizon`` case.

The case runs three times under random traffic. In the first frame the
memory model holds read data off for 3000 cycles after the third read
burst, and in the second it holds AWREADY and WREADY low for 3000 cycles
after the third write burst, so that finished tiles back up from the write
port into the tile order. In the third frame an ABORT is written while the
write port is held off, and the frame is checked as in section 2.4. A full
frame follows.

The far run ends with one frame of the ``backlog`` case (warp_engine
reference model, section 2.3), whose 32 tiles of 8 x 4 pixels each need a
fill. The memory model holds AWREADY and WREADY low for 3000 cycles after
the third write burst. Finished tiles then back up into the output
buffers, and the reorder buffer fills with the 32 pixels of one whole tile.
The dispatcher stops while 32 pixels are outstanding (warp_engine
microarchitecture, section 2.2), so the fill of the next tile ends while
that tile's first pixel cannot be dispatched. The pixel must leave once the
write port runs again, with no further fill before it, and the frame must
end with a full and correct canvas.

The edges run follows its first frame with the ``wide`` case (warp_engine
reference model, section 2.3) under newly drawn random traffic. Its source
is 4096 texels wide, the specification's largest. The upper column bounds
(the largest probe column plus one) of the tiles of view 0 run from 4066
to 4110, with one of exactly 4096. View 1 has footprints longer than the
window across column 4095, and the part beyond the edge moves their
windows to column 4064. The footprints of view 2 lie wholly right of
column 4095, and those of view 3 wholly left of column 0. Only the window
columns of the source are loaded. The rest of each row reads the memory
model's address pattern, which a misplaced window would blend into its
pixels.

The status run also starts a frame with every view disabled. It must end
with exactly one done, PIXEL_COUNT and CLAMP_COUNT of 0, and no burst on
either port.

2.6 Runs outside the programming rules
--------------------------------------

The outside run uses no case. Each of its frames programs VIEW0 directly
with an affine map and one value that breaks a rule of the interface
specification (warp_engine interface, section 2.1), and disables the other
views. The frames are listed below, in the order of the run.

=================== ==========================================================
Frames              Value outside the rules
=================== ==========================================================
tile_wide           TW x TH of 2048 (32 x 64), then TW_LOG2 of 6 and of 7 on
                    views of 64 x 1 and 128 x 1 pixels
tile_tall           TH_LOG2 of 7 on a view of 1 x 128 pixels
odd_width           a source 63 texels wide, with the window at its right edge
short_source        a source of 20 rows, lower than the window
narrow_source       a source of 20 texels at a 96-byte stride, then one of 64
                    texels at a 128-byte stride, below four times the width
=================== ==========================================================

The pixels are then undefined, so their values are not checked, but every
write must still fall on a pixel of the view. Each frame must end with
exactly one done and one interrupt within 1000 ``pclk`` cycles. Every frame
needs one window and at most 2048 pixels of one probe in at most 128 write
bursts, which take under 6000 ``clk`` cycles (5.7 us) under plain traffic,
so the bound leaves a margin of 4.3 us.

The read address check of section 1.4 holds every read to the rows of the
source buffer. The read columns check applies to the sources of tile_wide,
tile_tall and short_source, which keep the rules on width and stride, and
not to those of odd_width and narrow_source.

3 Review coverage
=================

The runs that cover the review findings and the later cases are listed
below (warp_engine design review).

============================================ ==============================
Finding or case                              Runs
============================================ ==============================
R1, bursts across 4 KB and reads outside     edges, with the monitor in
the buffer                                   every run
R2, a reset of one domain creating events    reset_core, reset_cfg,
                                             reset_both
R3, ``rst_n`` in mid-burst                   reset_core, abort
R4, resident throughput of 500 at N = 4      workload
R6, lanes idle when both finish together     workload (mixed probe counts
                                             in the resident run)
R7, 26 columns at umin mod 8 = 7             edges
R9, STATUS read right after START            status
Narrow tiles, TW of 1, 2 and 4 (C1)          mixed
Window reuse across views and frames (C2)    reuse, mixed
START after ``presetn`` in mid-frame (C3)    reset_cfg
Horizon-crossing tiles (C4)                  edges
ABORT meeting the end of a frame (C5)        abort
Footprints at and beyond column 4095 of a    edges
4096-texel source, and left of column 0
============================================ ==============================

4 Running the bench
===================

The bench is run by sign-off from the project root, with the file list and
the plusargs of ``design.json``::

    signoff run signoff/warp_engine.toml --only design,bench

For debugging, one run can be built and started directly::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
      -Wno-style -j 4 --top-module warp_engine_tb --Mdir build/bench/obj \
      -o bench build/signoff/warp_engine/bench/models.sv RTL_FILES \
      tb/warp_bench_pkg.sv tb/apb_master.sv tb/axi_memory.sv \
      tb/axi_monitor.sv tb/warp_engine_tb.sv
    build/bench/obj/bench +test=abort +seed=8 +period_ns=0.943

RTL_FILES stands for the ``files`` list of ``design.json``. The models of
both macros and of the clock-gate cell are taken from ``models.sv``, which
a sign-off bench run writes, so one such run must come first.
``+cases=DIR`` reads the cases from another folder.

5 Coverage
==========

Line and branch coverage of the RTL over every run of ``design.json`` is
measured by::

    python3 scripts/coverage.py

The script builds the bench with Verilator's line coverage, runs each
plusargs entry with ``+period_ns`` of the first clock, and requires BENCH
PASS as the last line of every run. It adds up the counts of all runs and
of all instances of a module, prints the figures of each module and
COVERAGE PASS or COVERAGE FAIL, and exits with 1 below 90% of lines or of
branches, or when a tool, a file or a run fails. It takes about two
minutes and writes what was not reached, and what was excluded, to
``uncovered.txt`` in its output folder (``build/coverage`` by default).

A line is a Verilator line point, which is a block of statements that run
together or a case item. A branch is an arm of an if, else or ?: and a case
item. The bench and the macro models are not counted, and clock_gate, the
two SRAM wrappers and warp_pkg hold no procedural code. The script needs a
Verilator release that counts the arms of ?: (5.046 does, 5.032 does not)
and fails otherwise.

5.1 Figures
-----------

The figures below come from scripts/coverage.py with Verilator 5.046 on the
RTL of commit 096f51d, over the twelve runs of section 2.1.

================= ================ ================
Module            Lines            Branches
================= ================ ================
apb_regs          62 of 62         79 of 79
axi_rd_manager    13 of 13         30 of 30
axi_wr_manager    46 of 46         77 of 77
cfg_cdc           8 of 8           18 of 18
dispatcher        21 of 21         51 of 51
fill_unit         75 of 75         110 of 111
footprint_unit    57 of 57         34 of 34
output_packer     19 of 19         50 of 50
probe_lane        49 of 49         68 of 68
reorder_buffer    12 of 12         12 of 12
reset_sync        1 of 1           0 of 0
sync_2ff          1 of 1           0 of 0
tile_walker       71 of 74         178 of 178
warp_engine       4 of 4           5 of 5
total             439 of 442,      712 of 713,
                  99.3%            99.9%
================= ================ ================

The branch not reached is the fill unit's wait for descriptor space after
the last row pair of a fill. The three walker lines are an ABORT that meets
the planner at a view's enable test, at the push of a planned tile, or at
the step to the next tile. The same data without the exclusions gives 82.8%
of lines and 88.0% of branches, almost all of the difference being the
Verilator counting fault of section 5.2. Over the eleven runs without far,
the figures are 99.3% of lines and 97.8% of branches.

Sign-off's own coverage check counts source lines rather than points and
needs no exclusion. On the same RTL and twelve runs it gave 99.3% of lines
(2116 of 2131) and 98.8% of branches (804 of 814).

5.2 Exclusions
--------------

The exclusions are listed in the script, and each must match a point. They
are given below with their reasons.

===================== ===================================== ================================
Module                Points                                Reason
===================== ===================================== ================================
every module          case items and if arms whose          Verilator 5.046 places the count
                      statement is a return (the view word  of such an arm after its return,
                      read-back, the reciprocal seed table, so it stays at 0 however often
                      Booth digits, the saturating shifts   the arm runs. A three-line
                      and the walker's edge search)         function shows the same.
footprint_unit        ``if (size == 1)`` of the row         every call reduces a constant
                      reduction                             count of rows that never leaves
                                                            one row
footprint_unit        the second product's tail bit in the  every call with a second product
                      Booth sum                             gives it the digit count of the
                                                            first
axi_wr_manager,       the default arm of the row, issue and no transition leads to a state
fill_unit,            plan state machines                   code outside the other items
tile_walker
warp_engine           CLAMP_COUNT saturation                it needs 2^32 clamped probes in
                                                            one frame
===================== ===================================== ================================

6 Limits of the bench
=====================

The bench does not check the split of each tile row into bursts, nor the
order of write bursts except in the abort run, whose tile check assumes
views that do not overlap. After an error response only completion, the
flags and PIXEL_COUNT are checked, since the pixels are undefined. The
register reset values are taken as 0. The moved canvas of the mixed run is
checked against the case's pixels at their new addresses, which holds
because no pixel value depends on the canvas address.

The mutant draw of sign-off on the RTL of commit 096f51d, over the twelve
runs of section 2.1, was caught in full (30 of 30), and 16 of the 20 control
mutants were caught, four others having been proved equivalent and drawn
again. The bench without the far run, the frame with no view enabled and
the one-pixel frame before a core reset left four more of the same
expressions alive (numbered 12, 22, 24 and 27 in the draw on the RTL before
that commit, and 12, 23, 25 and 28 then). They are caught now: 12, the lost
done of a short frame, by the frame with no view enabled, 23, a high bit of
the fill unit's row address, and 25, the walker's wait for the tile queue,
by the far run, and 28, the reset value of a lane's issue valid, by the
one-pixel frame.

Rewriting the registers so that synthesis keeps each of them by name
(section 3 of the microarchitecture) changed the draw. On it, with the
runs of section 2.1 before the ``wide`` case was added, 29 of the 30
mutants of the whole draw were caught and 16 of the 20 control mutants.
The survivor, numbered 18, holds bit 12 of the walker's upper column bound
(``high_u_b``) at 0. That bit is set only when a footprint reaches column
4095 of a 4096-texel-wide source or lies left of column 0.

Mutant 18 is now caught by the edges run, in its second frame, which
renders the ``wide`` case (section 2.5). In sign-off's mutant check on the
RTL of commit 5805a9b, that frame ended with CLAMP_COUNT at 1171 where the
case expects 103, and the whole draw was caught (30 of 30), with 16 of the
20 control mutants. The draw was unchanged by the new case, with the same
numbers and changes. The mutated bench was also run on each view of the
case alone. Views 1 (across the edge) and 2 (wholly right of it) each
catch the mutant. View 0, whose footprints end at most 14 columns past the
edge, and view 3, left of column 0, do not.

The four surviving control mutants are listed below with the reason no run
catches them. Their numbers moved by one from the earlier draw, and their
changes are the same.

====== ============================== ======================================
Mutant Change                         Reason it is not caught
====== ============================== ======================================
95     a core reset no longer clears  A core reset lasts at least 8 ``pclk``
       the register file's copy of    cycles, long after the synchronized
       the frame-active level         frame-active level has fallen, so the
                                      copy is 0 at the release either way.
                                      Only a reset shorter than the
                                      specification allows shows it.
108    an ABORT at a view boundary    The index is read only while tiles
       still moves the walker's view  are planned, and the next frame start
       index on                       sets it to 0, so no port sees it.
111    the dispatcher's idle count    The count reaches its top two cycles
       resets to 2 instead of 0       after a core reset either way, and no
                                      pixel can be dispatched that soon,
                                      because a frame needs a START and the
                                      capture.
112    the write manager keeps its    The address of a tile that is already
       multiply step when a tile      waiting is formed two cycles later,
       waits at once                  with the same value. Only the timing
                                      of the writes changes, and the
                                      specification sets no bar on it.
====== ============================== ======================================

Commit 41bb6cd, which keeps the dispatcher's two oldest queue entries in
registers and lets the dispatcher count each lane's probes, changed the
draw again. With the runs of section 2.1 before the ``backlog`` frame was
added, mutant 12 of the whole draw survived. It inverts the test for no
dispatch in the term that keeps the fill barrier passed (``pop_count ==
'0`` in ``barrier_passed``), so the barrier is lost when the first pixel
after a fill cannot be dispatched at once. A probe of the dispatcher in a
copy of the bench showed that no earlier frame of any run had a fill end
in a cycle in which the tile's first pixel could not leave. The far run
now catches the mutant in its ``backlog`` frame (section 2.5). In a bench
run of a copy of the RTL with the mutant applied by hand, that frame did
not end, with 96 of its 1024 pixels written, and every other run passed.

In sign-off's mutant check on the RTL of commit 41bb6cd, with the runs of
section 2.1, the whole draw was caught (30 of 30), with 17 of the 20
control mutants. Four others were proved equivalent and drawn again. The
three control survivors, numbered 95, 110 and 113, make the changes of
mutants 95, 108 and 111 in the table above. The write manager's mutant of
that table is not in this draw.

On the RTL of commit 45acb3c, whose stage 24 add in the footprint unit
selects its upper half by the lower half's carry, sign-off's mutant check
drew the same set and gave the same result: 30 of 30 caught, 17 of 20
control mutants, and survivors 95, 110 and 113. Each of the three is
equivalent at the ports for every input sequence that the specification
allows, for the reasons in the table above, so no test can catch it. The
one for mutant 95 would need a core reset shorter than 8 ``pclk`` cycles,
which the specification forbids. The other two change state that the
next frame start sets again (110) or that reaches the same value two
cycles after the reset (113), before any port can see it.

Sign-off's mutant check on the RTL of commit 73af971 left one survivor in
its whole draw. It holds bit 11 of the walker's copy of SRC_WIDTH
(``plan_desc.src_w``) at 1, so the window origin can be placed up to
SRC_STRIDE / 4 - 32 instead of SRC_WIDTH - 32. Where a row is followed by
padding, a window near the right edge then reaches past the image. No
pixel or count of any run changes, because every probe column is clamped to
SRC_WIDTH - 1 before the window clamp and the moved window still holds
the footprint. Only the read addresses differ. The read columns check of
section 1.4 was added for it. In bench runs of a copy of the RTL with the
mutant applied by hand, the edges run failed in its first frame, on view 0
of the ``edges`` case (64 texels wide at a 5120-byte stride), and the far
run in its first frame, on view 0 of the ``far`` case. Without the check
both runs passed on the same copy::

    ERROR read burst at 0000301080, 3 beats: beat 2 holds no texel of the source image's columns
    ERROR read burst at 1000600000, 3 beats: beat 3 holds no texel of the source image's columns

The status run writes ones to every word of the 4 KiB register map that
holds no register, and reads it back, so every unmapped word is checked for
``apb_pslverr``, a read of 0 and no change, not a sample of them. A fault in
the view decode's lower bound that compares ``apb_paddr[11:6]`` instead of
``apb_paddr[11:7]`` with 2 takes the words at 0x080 to 0x0C4 into view 3.
In a bench run of a copy of the RTL of commit ffb2557 with that fault
applied, the status run failed at the first of them and the other eleven
runs passed::

    ERROR write of 080 gives PSLVERR 0
