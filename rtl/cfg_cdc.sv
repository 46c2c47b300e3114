// ------------------------------------------------------------------
// cfg_cdc.sv
// Start, abort and frame-active crossings, view capture
// ------------------------------------------------------------------

module cfg_cdc
  import warp_pkg::*;
(
  // Configuration side
  input  logic                   pclk,
  input  logic                   config_rst,
  input  logic                   core_rst_pclk,
  input  logic                   start_request,
  input  logic                   abort_request,
  output logic                   frame_active_pclk,
  input  view_desc_t [VIEWS-1:0] programmed_views,
  input  canvas_desc_t           programmed_canvas,

  // Core side
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   config_rst_clk,
  input  logic                   test_enable,
  output view_desc_t [VIEWS-1:0] active_views,
  output canvas_desc_t           active_canvas,
  output logic                   frame_start,
  output logic                   frame_abort,
  input  logic                   frame_done,
  output logic                   frame_active
);

  // ----------------------------------------------------------------
  // Event toggles (pclk)
  // ----------------------------------------------------------------

  logic start_toggle;
  logic abort_toggle;

  always_ff @(posedge pclk) begin
    if (config_rst || core_rst_pclk) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end
    else begin
      if (start_request) begin
        start_toggle <= !start_toggle;
      end
      if (abort_request) begin
        abort_toggle <= !abort_toggle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Event receivers (clk)
  // ----------------------------------------------------------------

  logic       start_synced;
  logic       abort_synced;
  logic       start_seen;
  logic       abort_seen;
  logic       receive_rst;
  logic [1:0] settle_count;
  logic       start_edge;
  logic       abort_edge;

  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_synced)
  );

  sync_2ff u_abort_sync (
    .clk (clk),
    .d   (abort_toggle),
    .q   (abort_synced)
  );

  assign receive_rst = rst || config_rst_clk;

  // After either reset the receivers follow the synchronizers for three
  // cycles without acting, so a toggle cleared by the reset on the pclk
  // side never shows up here as an event.
  always_ff @(posedge clk) begin
    if (receive_rst) begin
      start_seen   <= 1'b0;
      abort_seen   <= 1'b0;
      settle_count <= 2'd3;
    end
    else begin
      start_seen <= start_synced;
      abort_seen <= abort_synced;
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  assign start_edge = (start_synced != start_seen) && (settle_count == 2'd0) && !receive_rst;
  assign abort_edge = (abort_synced != abort_seen) && (settle_count == 2'd0) && !receive_rst;

  // ----------------------------------------------------------------
  // Capture of the active copy
  // ----------------------------------------------------------------

  logic capture;
  logic capture_clk;

  assign capture = start_edge && !frame_active;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  // These flops are clocked only in a capture cycle, so they need no
  // load enable. The register file holds its copy still until the
  // frame-active level is seen in pclk.
  always_ff @(posedge capture_clk) begin
    active_views  <= programmed_views;
    active_canvas <= programmed_canvas;
  end

  // ----------------------------------------------------------------
  // Frame-active level
  // ----------------------------------------------------------------

  logic [4:0] hold_count;
  logic       done_seen;
  logic       done_now;

  assign done_now = frame_done || done_seen;

  // The level stays high for at least 32 cycles, so pclk samples it
  // at least three times and sees both edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      hold_count   <= 5'd0;
      done_seen    <= 1'b0;
    end
    else if (capture) begin
      frame_active <= 1'b1;
      hold_count   <= 5'd31;
      done_seen    <= 1'b0;
    end
    else if (frame_active) begin
      if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
      if (done_now && (hold_count == 5'd0)) begin
        frame_active <= 1'b0;
        done_seen    <= 1'b0;
      end
      else if (done_now) begin
        done_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_abort <= 1'b0;
    end
    else begin
      frame_start <= capture;
      frame_abort <= abort_edge && frame_active;
    end
  end

  sync_2ff u_active_sync (
    .clk (pclk),
    .d   (frame_active),
    .q   (frame_active_pclk)
  );

endmodule
