.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and arithmetic of the warp engine
.. ------------------------------------------------------------------

===========================
warp_engine interface
===========================

``warp_engine`` is programmed over APB, reads its source images and
writes the output canvas over two AXI4 ports, and raises one interrupt.
Everything that can be seen at those ports is specified here, down to the
fixed-point arithmetic that decides every output pixel and the outcome of
requests that meet, so that a testbench and a reference model can be
written from it alone.

1 Ports
=======

All ports are listed in the tables below. Every output is driven straight
from a register, and no combinational path runs from an input to an output.

1.1 Clocks, resets and interrupt
--------------------------------

The clock, reset and interrupt ports are listed below.

========== ===== ===== =====================================================
Port       Dir   Width Description
========== ===== ===== =====================================================
clk        in    1     core clock, 943 ps nominal
rst_n      in    1     core reset, active low, asynchronous input
pclk       in    1     configuration clock, 10 ns nominal, asynchronous
presetn    in    1     configuration reset, active low, asynchronous input
irq        out   1     interrupt, active high level, ``pclk`` domain
========== ===== ===== =====================================================

The ``pclk`` period must be at most 16 ``clk`` periods. In ``func`` and
``func_aged`` the ``clk`` period must also be at most half the ``pclk``
period. ``pclk`` must not stop while BUSY reads 1. The register file sees
the start and the done of a frame only through the frame-active level
(section 5.2), which can be as short as 32 ``clk`` cycles.

1.2 Configuration (APB4 subordinate, ``pclk`` domain)
-----------------------------------------------------

The configuration port is an APB4 subordinate. PPROT is not used and is not
a port.

=============== ===== ===== ===============================================
Port            Dir   Width Description
=============== ===== ===== ===============================================
apb_psel        in    1     select
apb_penable     in    1     enable (access phase)
apb_pwrite      in    1     write
apb_paddr       in    12    byte address, bits 1:0 ignored
apb_pwdata      in    32    write data
apb_pstrb       in    4     byte strobes of a write
apb_prdata      out   32    read data
apb_pready      out   1     ready
apb_pslverr     out   1     error, for an address outside the map
=============== ===== ===== ===============================================

1.3 Texture read (AXI4 manager, ``clk`` domain)
-----------------------------------------------

The read port issues INCR bursts of full 32-byte beats. The signals that
would be constant are not ports. The interconnect must tie ARID and RID to
0, ARSIZE to 5 (32 bytes), ARBURST to INCR, ARLOCK, ARCACHE, ARPROT and
ARQOS to 0.

=============== ===== ===== ===============================================
Port            Dir   Width Description
=============== ===== ===== ===============================================
axi_rd_arvalid  out   1     address valid
axi_rd_arready  in    1     address ready
axi_rd_araddr   out   40    byte address, a multiple of 32
axi_rd_arlen    out   8     beats minus one, 0 to 4
axi_rd_rvalid   in    1     read data valid
axi_rd_rready   out   1     read data ready
axi_rd_rdata    in    256   read data, byte 0 in bits 7:0
axi_rd_rresp    in    2     response, OKAY (0) expected
axi_rd_rlast    in    1     last beat of a burst
=============== ===== ===== ===============================================

1.4 Output write (AXI4 manager, ``clk`` domain)
-----------------------------------------------

The write port issues INCR bursts of full 32-byte beats with byte strobes.
The interconnect must tie AWID and BID to 0, AWSIZE to 5, AWBURST to INCR,
and AWLOCK, AWCACHE, AWPROT and AWQOS to 0.

=============== ===== ===== ===============================================
Port            Dir   Width Description
=============== ===== ===== ===============================================
axi_wr_awvalid  out   1     address valid
axi_wr_awready  in    1     address ready
axi_wr_awaddr   out   40    byte address, a multiple of 32
axi_wr_awlen    out   8     beats minus one, 0 to 3
axi_wr_wvalid   out   1     write data valid
axi_wr_wready   in    1     write data ready
axi_wr_wdata    out   256   write data, byte 0 in bits 7:0
axi_wr_wstrb    out   32    byte strobes
axi_wr_wlast    out   1     last beat of a burst
axi_wr_bvalid   in    1     response valid
axi_wr_bready   out   1     response ready
axi_wr_bresp    in    2     response, OKAY (0) expected
=============== ===== ===== ===============================================

1.5 Scan
--------

The scan ports are used in the shift mode only. In the functional modes
``scan_en`` must be held low.

=============== ===== ===== ===============================================
Port            Dir   Width Description
=============== ===== ===== ===============================================
scan_en         in    1     shift enable, also the clock-gate test enable
scan_in         in    12    chain inputs
scan_out        out   12    chain outputs
=============== ===== ===== ===============================================

2 Operation
===========

2.1 Frames, views and tiles
---------------------------

A frame renders up to four views into one output canvas. A view is an
axis-aligned rectangle of the canvas whose pixels are mapped into one source
image by the view's homography. The views are rendered in the order 0 to 3,
and disabled views are skipped. Each view is cut into tiles of TW x TH
pixels, which are rendered in raster order (left to right, then top to
bottom), and the pixels of a tile are rendered in raster order.

Pixel (x, y) of the canvas is the RGBA8 word at byte address
``CANVAS_BASE + y * CANVAS_STRIDE + 4 * x``. Texel (u, v) of a view's
source is the RGBA8 word at ``SRC_BASE + v * SRC_STRIDE + 4 * u``. Red is
in bits 7:0, green in 15:8, blue in 23:16 and alpha in 31:24, and the four
channels are filtered alike.

The following rules apply to the programmed values. A frame started with a
value outside them renders undefined pixels, but still ends with one done
and never reads or writes outside the programmed buffers.

* Base addresses and strides are multiples of 32 bytes, and a stride is at
  least four times the width.
* TW is 1, 2, 4, 8, 16 or 32 and TH is 1 to 64 in powers of two.
  TW x TH is at most 512. A view's origin x is a multiple of 8, and its
  width and height are multiples of TW and TH.
* A view lies inside the canvas, whose pixel coordinates are below 4096.
* A source is 32 to 4096 texels wide and high, and both are even.
* Views may overlap. Where they do, the higher-numbered view's pixel is the
  one left in memory (section 6.5).
* The canvas must not overlap a source buffer of the same frame. The
  outcome when it does is given in section 6.6.
* The window points of a tile may span more than 31 columns or rows
  (section 4.7). The probes that fall outside the window are then clamped
  and counted as in section 4.5.

2.2 Pixels
----------

For each pixel the engine computes the projective map of section 4, which
yields either a background pixel or a position, a probe count N of 1 to 8,
and a probe step along the footprint's major axis. A background pixel gets
the view's ``BACKGROUND`` colour. Otherwise N bilinear probes are taken,
weighted by a fixed Gaussian table and normalized (section 4.6).

2.3 Source window
-----------------

All probes of one tile read texels from one resident window of 32 x 32
texels of the view's source. The window origin (u0, v0) is computed for each
tile as in section 4.7, from the tile's visible corners and, where the
horizon crosses the tile, from the last visible pixel on each crossed edge.
A probe texel outside the window is replaced by the window's nearest edge
texel and counted in ``CLAMP_COUNT``. A tile with no visible corner is all
background and needs no window.

The window is fetched by the texture read port before the tile's first
probe. A window that equals the resident one is not fetched again, and one
that overlaps it fetches exactly the 32-byte beats that hold texels that
are not resident. The resident window is reused only within one view of
one frame. It is discarded at every frame start, at the start of every
view, by a core reset and by an abort. The texels held for a tile are
therefore always those of the tile's own view and frame. After a read
response other than OKAY, every pixel of that view is undefined, and the
frame still ends normally and reports the error.

Every read burst lies inside the rows of the source buffer, that is within
``SRC_BASE`` to ``SRC_BASE + SRC_HEIGHT * SRC_STRIDE - 1``, and no burst
crosses a 4 KB boundary. The order of read bursts is free. When the
source's width and stride keep the rules of section 2.1, every beat read
also holds at least one texel of columns 0 to SRC_WIDTH - 1 of its row,
because the window lies inside the image (section 4.7).

2.4 Writes
----------

Each tile row is written as one burst of max(1, TW / 8) beats at the
32-byte-aligned address that holds its first pixel, split in two at a 4 KB
boundary. A row of fewer than 8 pixels is written as one beat with the
strobes of its own pixels only. Strobes always cover whole pixels, and a
write never touches a byte outside the views' pixels. Bursts are issued in
tile order, and the rows of a tile from top to bottom. The canvas is never
read. AWVALID of a burst is asserted no later than WVALID of its first
beat.

2.5 Throughput
--------------

A probe lane completes one probe per cycle, and the engine takes at most
one pixel per cycle. With two lanes it therefore produces min(2/N, 1)
pixels per cycle at a mean probe count N while the window stays resident.
At N = 4 that is one pixel every two cycles, or 500 pixels per 1000
cycles. A fill of a whole window writes 128 bits per cycle to the
banks, which the lanes cannot read meanwhile, so a tile that needs a full
fill costs at least 256 more cycles. A 512-pixel tile at N = 4 with a full
fill therefore runs at no more than 400 pixels per 1000 cycles.

Two figures are defined on the write port. The resident rate counts the
pixels whose strobes are written per 1000 cycles over a run of tiles that
share one window, from the 64th written pixel to the 64th before the last.
The frame rate counts all pixels of a frame per 1000 cycles, from the start
to the last write response, fills included.

3 Registers
===========

3.1 Map
-------

The registers are 32 bits wide and listed below. Reserved bits read 0 and
ignore writes. Every register resets to 0. An access outside the listed
addresses, which includes offsets 0x48 to 0x7C of each view, completes
with ``apb_pslverr`` high, reads 0 and changes nothing. A write to a
read-only register or bit changes nothing and completes without error.
Writes honour ``apb_pstrb``.

====== ================ ===== ==============================================
Offset Name             Type  Description
====== ================ ===== ==============================================
0x000  CTRL             W     bit 0 START, bit 1 ABORT (write 1, read 0)
0x004  STATUS           R/W1C see 3.2
0x008  IRQ_ENABLE       RW    bit 0 DONE, bit 1 ERROR
0x00C  IRQ_STATUS       R/W1C bit 0 DONE, bit 1 ERROR
0x010  CANVAS_BASE_LO   RW    bits 31:5 of the canvas base address
0x014  CANVAS_BASE_HI   RW    bits 7:0 hold address bits 39:32
0x018  CANVAS_STRIDE    RW    bits 19:5 of the canvas stride in bytes
0x020  CLAMP_COUNT      R     probes clamped to the window in the last frame
0x024  PIXEL_COUNT      R     pixels written in the last frame, each
                              view's pixels counted
0x100  VIEW0            RW    view 0 descriptor, see 3.3
0x180  VIEW1            RW    view 1 descriptor
0x200  VIEW2            RW    view 2 descriptor
0x280  VIEW3            RW    view 3 descriptor
====== ================ ===== ==============================================

Every transfer ends in its first access cycle, with no wait state, except
a descriptor write during a capture (section 5.1) and an access while the
register file is in reset (section 5.4). The ``pclk`` cycle before the one
in which ``apb_pready`` is high is the transfer's decision cycle, which is
its setup phase when it has no wait state. A write takes effect at the end
of its decision cycle, and a read returns the registers as they were in
that cycle. Section 6 times events by these cycles.

3.2 STATUS
----------

The STATUS bits are listed below. Writing 1 to a sticky bit clears it.

===== ================ ====== ==============================================
Bit   Name             Type   Set when
===== ================ ====== ==============================================
0     BUSY             R      a frame runs (see 5.2)
1     CAPTURE_PENDING  R      a start waits for the core to capture views
2     CORE_RESET       R      the core is in reset or settling (see 5.4)
8     AXI_ERROR        W1C    a frame that ended saw a response not OKAY
9     START_REFUSED    W1C    a START was written while BUSY or CORE_RESET
10    FRAME_RESET      W1C    a core reset ended a running frame
11    ABORTED          W1C    an ABORT was accepted before the frame's done
===== ================ ====== ==============================================

3.3 View descriptor
-------------------

Each view descriptor holds the words below, at byte offsets from the view's
base. Signed fields are two's complement.

====== ============= =======================================================
Offset Name          Fields
====== ============= =======================================================
0x00   VIEW_CTRL     bit 0 ENABLE, bits 6:4 TW_LOG2 (0 to 5),
                     bits 10:8 TH_LOG2 (0 to 6)
0x04   OUT_ORIGIN    bits 11:0 x0, bits 27:16 y0
0x08   OUT_SIZE      bits 12:0 width, bits 28:16 height (1 to 4096)
0x0C   SRC_BASE_LO   bits 31:5 of the source base address
0x10   SRC_BASE_HI   bits 7:0 hold address bits 39:32
0x14   SRC_STRIDE    bits 19:5 of the source stride in bytes
0x18   SRC_SIZE      bits 12:0 width, bits 28:16 height (32 to 4096)
0x1C   W_MIN         signed, 30 fraction bits: the horizon threshold
0x20   BACKGROUND    RGBA8 colour of background pixels
0x24   H00           signed, 16 fraction bits
0x28   H01           signed, 16 fraction bits
0x2C   H02           signed, 16 fraction bits
0x30   H10           signed, 16 fraction bits
0x34   H11           signed, 16 fraction bits
0x38   H12           signed, 16 fraction bits
0x3C   H20           signed, 30 fraction bits
0x40   H21           signed, 30 fraction bits
0x44   H22           signed, 30 fraction bits
====== ============= =======================================================

4 Arithmetic
============

All quantities are integers. ``a >> s`` is an arithmetic shift right, that
is floor(a / 2^s), and ``sat(a, n)`` clamps a to the range of an n-bit
signed number. The fraction bits of each format are given as Q.f.

4.1 Homogeneous coordinates
---------------------------

For canvas pixel (x, y) the homogeneous coordinates are computed exactly,
in 48-bit signed arithmetic, which cannot overflow for legal values::

    U = H00 * x + H01 * y + H02        (Q.16)
    V = H10 * x + H11 * y + H12        (Q.16)
    W = H20 * x + H21 * y + H22        (Q.30)

The pixel is visible when ``W > W_MIN`` and ``W >= 2^18``. An invisible
pixel is a background pixel.

4.2 Reciprocal of W
-------------------

For a visible pixel, let p be the bit position of the leading one of W
(18 <= p <= 46). The mantissa, seed and two Newton-Raphson steps are::

    m    = W >> (p - 15)                        (16 bits, 2^15 <= m < 2^16)
    i    = (m >> 9) & 63
    R0   = SEED[i],  SEED[i] = round(2^22 / (64.5 + i))
    step, twice, from R = R0:
        P  = m * R                              (32 bits)
        E  = (2^32 - P) >> 16                   (16 bits)
        R  = min((R * E) >> 15, 65535)
    R2   = the result of the second step

R2 approximates 2^16 / (m / 2^15), so 1/W is R2 * 2^(30 - p) / 2^16. Round
means round half up.

4.3 Position
------------

The source position has 8 fraction bits::

    u = sat((U * R2) >> (p - 6), 24)            (Q.8)
    v = sat((V * R2) >> (p - 6), 24)            (Q.8)

4.4 Jacobian and probe count
----------------------------

The Jacobian columns a (along canvas x) and b (along canvas y) have 8
fraction bits and 16 bits each::

    a_u = sat(((H00 - ((u * H20) >> 22)) * R2) >> (p - 6), 16)
    a_v = sat(((H10 - ((v * H20) >> 22)) * R2) >> (p - 6), 16)
    b_u = sat(((H01 - ((u * H21) >> 22)) * R2) >> (p - 6), 16)
    b_v = sat(((H11 - ((v * H21) >> 22)) * R2) >> (p - 6), 16)

    La = a_u^2 + a_v^2,   Lb = b_u^2 + b_v^2

The major axis is a when ``La >= Lb`` and b otherwise, and the other column
is the minor axis, with squared lengths Lmaj and Lmin. The probe count N is
the smallest n of 1 to 7 with ``Lmaj <= n^2 * Lmin``, and 8 if there is
none.

4.5 Probes
----------

The step along the major axis (maj_u, maj_v) and the first probe are::

    K       = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192]
    step_u  = (maj_u * K[N - 1]) >> 16
    step_v  = (maj_v * K[N - 1]) >> 16
    p0_u    = u - (((N - 1) * step_u) >> 1)
    p0_v    = v - (((N - 1) * step_v) >> 1)

Probe k, for k = 0 to N - 1, lies at ``(p0_u + k * step_u, p0_v + k *
step_v)``, exactly.

For a probe at (pu, pv) the texel columns and rows and the fractions are::

    c0 = pu >> 8,  c1 = c0 + 1,  fu = pu & 255
    r0 = pv >> 8,  r1 = r0 + 1,  fv = pv & 255

Each of c0, c1 is first clamped to 0 to SRC_WIDTH - 1 and then to u0 to
u0 + 31, and each of r0, r1 to 0 to SRC_HEIGHT - 1 and then to v0 to
v0 + 31, where (u0, v0) is the tile's window origin. The probe counts once
in CLAMP_COUNT when the second clamp changes any of the four.

4.6 Filter, weight and normalization
------------------------------------

For each channel, with t00 = T[r0][c0], t10 = T[r0][c1], t01 = T[r1][c0]
and t11 = T[r1][c1] taken after the clamps::

    top = t00 * (256 - fu) + t10 * fu
    bot = t01 * (256 - fu) + t11 * fu
    b   = (top * (256 - fv) + bot * fv) >> 8        (Q8.8, 16 bits)

    acc = sum over k of G[N][k] * b_k               (27 bits)
    out = min(255, (acc * Q[N] + 2^31) >> 32)

The Gaussian weights G and the normalization factors Q are given below.

== ================================================ ===== =========
N  G[N][0 .. N-1]                                   sum   Q[N]
== ================================================ ===== =========
1  255                                              255   65793
2  204 204                                          408   41121
3  155 255 155                                      565   29694
4  124 235 235 124                                  718   23367
5  105 204 255 204 105                              873   19218
6  92 177 245 245 177 92                            1028  16320
7  83 155 225 255 225 155 83                        1181  14206
8  76 138 204 249 249 204 138 76                    1334  12577
== ================================================ ===== =========

G is round(255 exp(-d^2 / (2 s^2))) with d = k - (N - 1)/2 and
s = (N + 1)/4, and Q[N] is round(2^24 / sum).

4.7 Window origin
-----------------

The window of a tile with pixels x0 to x1 and y0 to y1 is placed from its
window points. These are the tile's visible corners and, for each tile edge
whose two corners differ in visibility, the last visible pixel met when
walking along that edge from its visible corner. A tile with no visible
corner has no window and is all background. Note that W is affine in x and
y, so such a tile has no visible pixel.

For each window point, with N, p0 and the step as in 4.5 and
``pl = p0 + (N - 1) * step``::

    lo_u = min(p0_u, pl_u) >> 8,   hi_u = (max(p0_u, pl_u) >> 8) + 1

and alike for v. With umin the least lo_u and umax the greatest hi_u over
all window points::

    span = umax - umin
    u0   = umin - floor((31 - span) / 2)
    u0   = u0 - (u0 mod 2)                          (down to even)
    u0   = max(0, min(u0, SRC_WIDTH - 32))

and alike for v0 with SRC_HEIGHT. A footprint of up to 31 columns therefore
always fits, whatever its first column.

5 Control, resets and crossings
===============================

5.1 Start and capture
---------------------

A write of CTRL.START while STATUS.BUSY and STATUS.CORE_RESET are both 0
starts a frame. BUSY and CAPTURE_PENDING are set at the end of its decision
cycle. The core captures the canvas registers and all four view
descriptors into its own copy, and CAPTURE_PENDING clears when that
capture is seen in ``pclk``. Until then a write to any CANVAS or VIEW
register waits with ``apb_pready`` low (section 6.1). The running frame
uses only its own copy, so software may program the next frame while one
runs. A START written while BUSY or CORE_RESET is set is ignored and sets
START_REFUSED.

5.2 Done and busy
-----------------

The core holds a frame-active level from its capture to the end of the
frame, for at least 32 core cycles. Its fall is the frame's done. When the
register file sees it, and no core reset follows within two ``pclk``
cycles, BUSY clears, IRQ_STATUS.DONE sets, AXI_ERROR and IRQ_STATUS.ERROR
set if the frame saw a response other than OKAY, and CLAMP_COUNT and
PIXEL_COUNT take the frame's counts. All of them change at the end of one
``pclk`` cycle, the frame's done cycle. Each accepted start gives exactly one
done. BUSY reads 1 while the register file's own frame flag or the
synchronized frame-active level is 1, so a status read right after a START
returns BUSY = 1.

A frame ends when every tile of every enabled view is written and every
write response has been received. Write responses are counted, not waited
for one at a time.

5.3 Abort
---------

A write of CTRL.ABORT while BUSY is set sends an abort to the core, and is
ignored otherwise. At the periods of section 1.1 the abort reaches the core
within 4 ``clk`` cycles of the end of its decision cycle. From then on at
most the tile being rendered and the tiles held by the two output buffers
are still written, 1,568 pixels at most. The core drains every read burst
that was accepted, waits for every response and then ends the frame, which
gives one done with ABORTED set. The tiles written are a prefix of the
frame's tile order, possibly empty, and PIXEL_COUNT counts them. Read
bursts may still be issued after the abort, for the fills of tiles that
were planned before it and are never rendered. They obey section 2.3,
their data is discarded, and the frame ends after their last beat. An
abort that reaches an idle core is discarded and gives no done. ABORTED is
set at a frame's done whenever an ABORT was accepted before the done
cycle, even if the core had already finished the frame in full. An ABORT
accepted in the done cycle itself has no effect (section 6.3).

5.4 Resets
----------

Both resets are asynchronous inputs, and every register has a synchronous
reset or none. Each reset is synchronized in each clock domain by three
flops, so a domain enters and leaves reset at the fourth edge of its clock
after the pin falls or rises. Each reset must be held low for at least
8 ``pclk`` cycles (80 ns), with both clocks running. The edges of every
crossing into or out of a domain in reset are ignored until the
synchronizers have settled. A reset never creates a start, abort or done.

The timing of each reset at the ports is given below. Cycle k after a pin
edge is the cycle that begins at the k-th edge of the named clock after
it. A pin edge too close to a clock edge may be taken one clock edge later,
which delays each figure by one cycle.

============================== ============================================
Port or bit                    Timing
============================== ============================================
AXI VALID and READY outputs    still follow the core for 3 ``clk`` edges
                               after ``rst_n`` falls, and are low from the
                               4th edge to the 4th edge after it rises
``apb_pready``, ``irq``        still follow the register file for 3
                               ``pclk`` edges after ``presetn`` falls, and
                               are low from the 4th edge to at least the
                               4th edge after it rises
STATUS.CORE_RESET              reads 1 from cycle 3 after ``rst_n`` falls
                               to cycle 6 after it rises, and 0 from
                               cycle 7. When ``presetn`` rises after
                               ``rst_n``, it can read 0 from the first
                               access after ``presetn``
APB access after ``presetn``   decided in cycle 3 after ``presetn`` rises
                               at the earliest, so an access whose setup
                               phase is in cycle 1 has 2 wait states, and
                               one whose setup phase is in cycle 3 or later
                               has none
============================== ============================================

``rst_n`` resets the core and is also ARESETn of both AXI ports, so the
interconnect ports attached to them must be reset with it. While
STATUS.CORE_RESET reads 1 a START is refused. A core reset ends a running
frame: BUSY and CAPTURE_PENDING clear, FRAME_RESET sets, and no interrupt
is raised. This includes a frame whose START was decided after ``rst_n``
fell but before CORE_RESET read 1. That START is accepted, and the reset
then ends the frame with no done. The canvas then holds a mix of old and
new pixels.

``presetn`` resets the register file, including the descriptors, IRQ
registers and counters, and leaves a running frame to finish. After it,
BUSY reads 1 until that frame ends, a START is refused meanwhile, and the
frame's done is discarded with no interrupt.

5.5 Interrupt
-------------

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is driven
from a flop, so it follows a change of either register one ``pclk`` cycle
later, which is two cycles after the decision cycle of a write to
IRQ_ENABLE or IRQ_STATUS.

5.6 Crossings
-------------

The crossings between the two clocks are listed below. Every other signal
stays in one domain.

========================== ================================================
Signal                     Scheme
========================== ================================================
rst_n, presetn             reset synchronizer in each domain
start, abort (to clk)      toggle through a two-stage synchronizer
frame active (to pclk)     level through a two-stage synchronizer
descriptors, canvas        held stable while CAPTURE_PENDING, captured on
                           the synchronized start
frame result (to pclk)     error flag and counts, held stable while the
                           frame-active level is low, taken at done
========================== ================================================

6 Meeting requests
==================

The cases below are those in which two requests, or a request and an
event, can meet. Each gives the outcome, or states that the order is free.
Cycles are ``pclk`` cycles, and decision cycles are those of section 3.1.
The statements assume both clocks at their periods of section 1.1.

6.1 Register writes and the capture
-----------------------------------

A frame uses the CANVAS and VIEW registers as written by the transfers
decided before its START. A write to one of them that would be decided
while CAPTURE_PENDING reads 1 is held with ``apb_pready`` low, and it is
decided in the first cycle in which CAPTURE_PENDING reads 0. It therefore
never changes the frame that is being captured, and it applies to the next
frame. CAPTURE_PENDING clears once the frame-active level is seen in
``pclk``, which is within 5 cycles of the START's decision cycle, and also
at a core reset or a ``presetn`` reset. Reads of these registers and every
access to CTRL, STATUS and the IRQ registers are never held. A write after
the capture changes the registers but not the running frame.

6.2 START and ABORT together
----------------------------

Only one transfer is decided in a cycle, so a START and an ABORT can meet
in one cycle only as one write of CTRL with bits 0 and 1 both set. Both
bits are judged on BUSY and CORE_RESET as they read in the decision cycle,
before the write takes effect. The outcomes are listed below.

================== ================= ======================================
BUSY, CORE_RESET   START             ABORT
================== ================= ======================================
0, 0               accepted          ignored, and the frame runs in full
                                     with ABORTED clear
1, 0               refused, sets     sent to the running frame
                   START_REFUSED
0, 1               refused, sets     ignored
                   START_REFUSED
1, 1               refused, sets     sent, and dropped by the core in reset
                   START_REFUSED
================== ================= ======================================

An ABORT in the transfer that follows an accepted START is decided two
cycles after it at the earliest. It is sent, it reaches the core after the
capture, and the frame ends with one done, ABORTED set and a prefix of its
tiles written, which may be empty.

6.3 Accesses in the done cycle
------------------------------

A read decided in the done cycle, or earlier, returns the state before the
done: BUSY = 1, IRQ_STATUS and the sticky STATUS bits as they were, and the
previous counts. A read decided in any later cycle returns the whole
result of the frame. No read returns a part of it. With IRQ_ENABLE.DONE
set, ``irq`` rises two cycles after the done cycle, so a read decided in
the cycle before ``irq`` rises already returns the result.

Writes decided in the done cycle have the outcomes below.

=========== ===============================================================
Write       Outcome
=========== ===============================================================
START       refused, because BUSY still reads 1, and START_REFUSED sets.
            A START decided in the next cycle is accepted.
ABORT       accepted, because BUSY still reads 1, but too late for the
            frame. ABORTED stays clear, the idle core discards the abort,
            and nothing else changes.
W1C         a bit that the done sets stays set (section 6.4)
=========== ===============================================================

6.4 Sticky bits
---------------

When an event sets a bit of STATUS or IRQ_STATUS in the same cycle as a
write that clears it, the bit stays set. A write clears only the bits it
writes as 1 in the bytes that ``apb_pstrb`` enables.

6.5 Views that write one canvas pixel
-------------------------------------

Views are rendered in the order 0 to 3, the tiles of each view in raster
order, and the write port issues its bursts in that tile order. Every write
has ID 0, and AXI requires an interconnect to keep the order of writes with
one ID, so they land in issue order. A canvas pixel that several enabled
views cover then holds the value of the highest-numbered of them when the
frame's done is seen, whether that is a mapped or a background pixel. The
strobes of a write cover whole pixels, so no byte of an earlier value is
left. After an abort, the pixel holds the value of the highest-numbered
view whose tile covering it was written. Up to eight write bursts may be
outstanding, and their responses are counted, not waited for one at a time.

6.6 A canvas that overlaps a source
-----------------------------------

The engine does not check the buffers against each other. When the canvas
of a frame overlaps a source buffer of the same frame, the frame still
ends with one done, and every read and write stays within the rules of
sections 2.3 and 2.4. Each texel read from the overlap may hold its value
from before the frame or a pixel that the frame has written, because the
reads for the next tiles are issued before earlier tiles are written and a
resident window is not fetched again. The order of these reads and writes
is free, and the pixels whose probes read such texels are undefined.
Sources may overlap each other, since they are only read. A source may be
the canvas of an earlier frame, because a frame's done follows the
responses of all its writes.

6.7 An AXI error response during an abort
-----------------------------------------

A response other than OKAY on either port counts for the frame as long as
the frame runs, which includes the whole drain after an ABORT. It counts
even for a read burst whose data the abort discards. The frame then ends
with one done that sets ABORTED, AXI_ERROR, IRQ_STATUS.DONE and
IRQ_STATUS.ERROR together. The error changes nothing else. Every accepted
burst is still completed, every response is taken before the done, and the
done comes neither sooner nor later.

6.8 Resets that meet a frame
----------------------------

The register file takes a frame's done two cycles after it sees the
frame-active level fall, so that a core reset which dropped the level is
seen first. A core reset that the register file sees within those two
cycles ends the frame as reset, with FRAME_RESET set and no done. One seen
later finds the frame done, and FRAME_RESET stays clear.

When ``presetn`` is asserted while CAPTURE_PENDING reads 1, the frame
either runs with the descriptors written before its START or never starts,
and which of the two happens is not specified. If it runs, BUSY reads 1
until it ends, and its done is discarded with no interrupt, as in section
5.4.
