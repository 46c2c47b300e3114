.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings of the warp engine plan
.. ------------------------------------------------------------------

=========================
warp_engine design review
=========================

The plan was reviewed against the customer's requirements before design
work began. Concrete cases were worked through it step by step and its
area, pin, timing, clock and power budgets were recomputed. Only faults
shown by a failing case were kept, as R1 to R13. C1 to C5 are cases found
later in the architecture and handled the same way.

1 Findings
==========

The findings are listed below with their fixes and the bench runs, scripts
and sign-off checks that cover them. Bench runs are named as in the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1280-wide RGBA8 source (stride 5120 B, base 4 KB aligned) with a
       window at u0 = 1016 issued a 4-beat read at page offset 4064, across
       0x1000. A corner tile with umin = -3 put the window at u0 = -8,
       before the buffer.
     - high
     - Bursts are split at 4 KB and the window is clamped inside the image.
       Bases and strides are multiples of 32 B, and a response other than
       OKAY sets a sticky error.
     - ``edges`` (rows at page offsets 4000 to 4064, a corner tile, a bus
       monitor on both ports), ``errors``
   * - R2
     - After one start the ``pclk`` start toggle was 1, so a ``rst_n``
       pulse that cleared the ``clk`` side gave a false start two cycles
       after release. A ``presetn`` pulse after an odd number of aborts
       aborted a running frame.
     - high
     - Each reset is synchronized into the other domain, both ends of every
       event crossing are cleared by either reset, and edges are ignored
       until settled. A start during a core reset is refused. The minimum
       reset length covers both synchronizers. The done event is now the
       fall of a synchronized frame-active level rather than a toggle
       (warp_engine interface, section 5).
     - ``reset_core``, ``reset_cfg``, ``reset_both`` (after odd counts of
       starts and aborts, mid-frame, at the minimum length, in each cycle
       of the capture handshake, an access in the first cycle after)
   * - R3
     - With an AW accepted and two of four W beats sent, ``rst_n`` dropped
       WVALID before WLAST. The NoC path stayed blocked and the old burst's
       B arrived after the restart.
     - high
     - ``rst_n`` is the ARESETn of both AXI ports, and the NoC ports must be
       reset with it. An abort completes every accepted burst and waits for
       every response before done.
     - ``reset_core`` (``rst_n`` in each cycle of a read and a write burst,
       memory model reset with it), ``abort``, both under AXI protocol
       assertions
   * - R4
     - Every probe reads all four single-port banks, so a fill stalls both
       lanes. A 512-pixel tile at N = 4 with a full fill takes 1024 + 256
       cycles, which is 400 pixels per 1000 cycles.
     - high
     - The required rate is stated as the resident rate, the only one that
       single-port banks allow across a fill. Unchanged windows are not
       fetched, overlapping ones fetch only new texels, and the next tile's
       reads go out a memory latency ahead. The frame rate is reported
       beside the resident rate.
     - ``workload``: ``resident_pixels_per_kcycle`` at least 500,
       ``resident_mean_probes_x100`` 380 to 400,
       ``frame_pixels_per_kcycle`` reported
   * - R5
     - At 212 x 141 um the foot is 85 x 71 um. Two stacked macros need at
       least 84 um, and a row of both output buffers and four banks with
       halos needs 124 um. Each output buffer has 521 pins on one edge.
     - high
     - The foot holds the output path only. Both lanes sit in the west leg
       beside the fill unit. The packer channel is sized for 1,042 pins.
     - ``scripts/check_floorplan.py`` in CI (macros legal, in their
       regions, R0 or MY), the placement run
   * - R6
     - Probe counts 4, 4, 3, 2 leave both lanes free in cycle 7, and a
       one-wide dispatcher idles one of them. A mean of 4 mixed from 1 to 7
       gave 480 to 485 pixels per 1000 cycles.
     - medium
     - A queue behind the footprint unit, two pixels dispatched and two
       reorder-buffer writes per cycle, and the first probe of a tile in
       the cycle after the last fill write.
     - ``mixed`` (mean of 4, at least 500)
   * - R7
     - With the origin aligned to 8 texels and umin mod 8 = 7, a tile that
       needs 26 columns got 25, and its last column was clamped.
     - medium
     - The origin is aligned to two texels, and each row is fetched as the
       4 or 5 beats that cover it.
     - ``edges`` (umin mod 8 = 7 with a 26-column footprint, against the
       model)
   * - R8
     - With APB idle the register file's write gate stayed closed, so
       ``presetn`` never reached the descriptors. After scan a lane's valid
       bits kept shift data.
     - medium
     - Each clock gate's enable is forced on while its domain is in reset.
     - ``scripts/reset_xcheck.sh`` with every gate disabled, sign-off
       gatesim from random and all-ones starts
   * - R9
     - A status read right after a start returned BUSY = 0 from the stale
       synchronizer, so a polling driver started a second frame into the
       running one.
     - medium
     - BUSY is kept in ``pclk``, set by the start write and cleared by the
       synchronized done. A start while BUSY is refused and flagged.
     - ``status`` (a start, then at once a status read and a second start)
   * - R10
     - ICGx1 reaches 50 ps at about 3.2 fF at SS, while its first net with
       a buffer and a few um of M6 is already 3.3 fF. An SRAM clock pin is
       25 fF.
     - medium
     - ``clock_gate`` uses ICGx4, a tree buffer is placed beside every
       gate, and every SRAM clock pin gets a leaf buffer.
     - sign-off clocks, and the slew check at every clock-tree pin in each
       corner and mode on the final layout
   * - R11
     - In ``func_aged`` at SS about 690 ps remain for logic after flop
       overheads, while a one-stage 16 x 16 multiply takes 900 to 1000 ps
       in RVT. L7 held a 19-bit table multiply, rounding and a 100 um
       route.
     - medium
     - Every multiply of 16 x 16 or wider has two stages, lanes included,
       and normalization is spread over L8 to L12.
     - the placement run (placed timing at SS in ``func_aged`` within 5%
       of the period), then sign-off timing
   * - R12
     - The fakeram Liberty charges 1.345 pJ per clock edge and 0.13 mW of
       leakage, about 2.9 mW for a macro clocked every cycle, and sign-off
       adds the stated power to it. Banks are analysed at 4.4 mW and
       output buffers at 6.9 mW.
     - medium
     - None to the limits, which keep the stated 1.5 and 4 mW because
       counting more only tightens the target. The grid is sized for about
       50 mW of macro power.
     - sign-off ir
   * - R13
     - The size table summed to 10,750 flops and 43,500 cells while the
       floorplan used 9,300 flops. About 4,300 hold buffers on SRAM inputs
       were counted nowhere.
     - medium
     - One size table, hold buffers in the floorplan's cell area, LANES set
       from the synthesized instance count, and the outline recomputed for
       it.
     - the first synthesis run record in ``runs/``
   * - C1
     - At 8 texels per pixel along x, the pixels of the narrowest tile
       (TW = 8) span 56 texel columns, so the tile did not fit a 32-texel
       window and its probes were clamped.
     - high
     - TW of 1, 2 and 4 is allowed, with narrow rows written as one beat
       with byte strobes. Software chooses TW and TH so that each tile's
       mapped bounds fit the window.
     - ``edges``
   * - C2
     - View 1's first tile placed its window at the same (u0, v0) as view
       0's last tile and found it resident, so it rendered camera 0's
       texels. The first tile of a frame did the same with the last
       frame's texels.
     - high
     - The resident window is discarded at every frame start, view start,
       core reset and abort.
     - ``reuse``
   * - C3
     - A ``presetn`` pulse of 8 ``pclk`` cycles in mid-frame cleared BUSY,
       and a start written right after it was accepted while the core still
       ran the old frame.
     - medium
     - BUSY is the register file's own flag OR the synchronized
       frame-active level. Starts are refused while it is set, and that
       frame's done is discarded with no interrupt.
     - ``reset_cfg``, ``status``
   * - C4
     - A tile whose two top corners lay beyond the horizon (W at or below
       W_MIN) got its window from corners with no valid mapping, and the
       window missed the visible pixels.
     - high
     - The window is placed from the visible corners and the last visible
       pixel on each crossed edge. A tile with no visible corner is all
       background and has no window.
     - ``horizon``
   * - C5
     - An ABORT written in the last ``pclk`` cycle of a frame reached an
       idle core. Depending on the cycle it either stayed pending and
       stopped the next frame, or left BUSY set while the register file
       waited for a second done.
     - high
     - An abort that reaches an idle core is discarded, so each accepted
       start gives exactly one done.
     - ``abort``
