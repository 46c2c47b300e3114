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

2 Runs
======

2.1 Run list
------------

Every run is one ``+test`` entry, and all start from both resets. Runs with
random traffic take ``+seed``. The runs are listed below.

=========== ========== ======== =============================================
Run         Case       Traffic  Content
=========== ========== ======== =============================================
workload    workload   plain    one frame, full canvas and counts, and the
                                throughput figures of section 2.2
mixed       mixed      random   four views with TW of 1, 2, 4 and 32, every
                                probe count, overlapping views and 40-bit
                                addresses, then the same frame with the
                                canvas moved to page offset 4000, so that
                                32-pixel rows are split at a 4 KB boundary
edges       edges      random   one frame with window rows across 4 KB
                                boundaries, corner tiles and a 26-column
                                footprint at umin mod 8 = 7
horizon     horizon    random   one frame with horizon-crossing and fully
                                invisible tiles, CLAMP_COUNT of 909
reuse       reuse_a,   random   reuse_b is programmed while reuse_a runs,
            reuse_b             its texels are loaded after reuse_a's done,
                                and it starts at once. Both canvases are
                                checked.
reset_core  small      plain    ``rst_n`` alone in read bursts (5 points
                                from AR to the data, 6 cycles from the
                                first beat), in a write burst (cycles 0 to
                                4, 10 and 19 to 22 from AW, up to B), in the
                                capture handshake (5 points) and across the
                                done crossing (8 points)
reset_cfg   small      random   ``presetn`` alone while idle after odd and
                                even counts of starts with one abort, in
                                mid-frame, and in each ``pclk`` cycle of
                                the capture handshake
reset_both  small      random   both resets together at three random
                                points of a frame, and overlapping by three
                                ``pclk`` cycles in both orders
abort       small      random,  ABORT in read bursts (from bursts 1, 4 and
                       slow     7), in write bursts (1, 5 and 9), 0 to 9
                       beats    ``pclk`` cycles after START, while idle,
                                and at five points around the natural end
                                of a frame
status      small      plain    register reset values and writable bits,
                                byte strobes, unmapped addresses, START
                                without its strobe, a STATUS read and a
                                second START right after START, descriptor
                                writes during the capture, interrupt
                                enables and W1C
errors      errors     random,  a read SLVERR, a write SLVERR, then a frame
                       heavy    under heavy back-pressure
=========== ========== ======== =============================================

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
Horizon-crossing tiles (C4)                  horizon
ABORT meeting the end of a frame (C5)        abort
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

5 Limits of the bench
=====================

The bench does not check the split of each tile row into bursts, nor the
order of write bursts except in the abort run, whose tile check assumes
views that do not overlap. After an error response only completion, the
flags and PIXEL_COUNT are checked, since the pixels are undefined. The
register reset values are taken as 0. The moved canvas of the mixed run is
checked against the case's pixels at their new addresses, which holds
because no pixel value depends on the canvas address.

Seven mutants of the draw survive the runs (signoff mutants, commit
7b59731): numbers 12, 20, 23, 26, 95, 112 and 113. Most sit in reset and
idle logic (the done flag of ``cfg_cdc``, the reset values of the lane's
issue valid, the walker's resident origin and the dispatcher's quiet
count), one in a high bit of the fill unit's row address, which needs a
window row above 16 KB of the source, one in the walker's wait for the
packer's tile FIFO, and one in the write manager's tile accept. Each still
needs a directed test.
