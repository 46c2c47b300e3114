// ------------------------------------------------------------------
// apb_regs.sv
// APB4 register file, frame status and interrupt
// ------------------------------------------------------------------

module apb_regs
  import warp_pkg::*;
(
  input  logic                   pclk,
  input  logic                   rst,
  input  logic                   core_rst,
  input  logic                   test_enable,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,

  output view_desc_t [VIEWS-1:0] views,
  output canvas_desc_t           canvas,
  output logic                   start_request,
  output logic                   abort_request,
  input  logic                   frame_active,
  input  logic                   frame_error,
  input  logic [31:0]            clamp_count,
  input  logic [31:0]            pixel_count
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [9:0] WORD_CTRL           = 10'h000;
  localparam logic [9:0] WORD_STATUS         = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE     = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS     = 10'h003;
  localparam logic [9:0] WORD_CANVAS_BASE_LO = 10'h004;
  localparam logic [9:0] WORD_CANVAS_BASE_HI = 10'h005;
  localparam logic [9:0] WORD_CANVAS_STRIDE  = 10'h006;
  localparam logic [9:0] WORD_CLAMP_COUNT    = 10'h008;
  localparam logic [9:0] WORD_PIXEL_COUNT    = 10'h009;

  localparam int VIEW_WORDS = 18;

  // ----------------------------------------------------------------
  // View descriptor words
  // ----------------------------------------------------------------

  function automatic logic [31:0] view_word(input view_desc_t view, input logic [4:0] index);
    case (index)
      5'd0:    return {21'd0, view.th_log2, 1'b0, view.tw_log2, 3'd0, view.enable};
      5'd1:    return {4'd0, view.out_y0, 4'd0, view.out_x0};
      5'd2:    return {3'd0, view.out_h, 3'd0, view.out_w};
      5'd3:    return {view.src_base[26:0], 5'd0};
      5'd4:    return {24'd0, view.src_base[34:27]};
      5'd5:    return {12'd0, view.src_stride, 5'd0};
      5'd6:    return {3'd0, view.src_h, 3'd0, view.src_w};
      5'd7:    return view.w_min;
      5'd8:    return view.background;
      5'd9:    return view.h00;
      5'd10:   return view.h01;
      5'd11:   return view.h02;
      5'd12:   return view.h10;
      5'd13:   return view.h11;
      5'd14:   return view.h12;
      5'd15:   return view.h20;
      5'd16:   return view.h21;
      default: return view.h22;
    endcase
  endfunction

  function automatic view_desc_t view_load(input view_desc_t view, input logic [4:0] index, input logic [31:0] word);
    view_desc_t loaded;
    loaded = view;
    case (index)
      5'd0: begin
        loaded.enable  = word[0];
        loaded.tw_log2 = word[6:4];
        loaded.th_log2 = word[10:8];
      end
      5'd1: begin
        loaded.out_x0 = word[11:0];
        loaded.out_y0 = word[27:16];
      end
      5'd2: begin
        loaded.out_w = word[12:0];
        loaded.out_h = word[28:16];
      end
      5'd3:    loaded.src_base[26:0] = word[31:5];
      5'd4:    loaded.src_base[34:27] = word[7:0];
      5'd5:    loaded.src_stride = word[19:5];
      5'd6: begin
        loaded.src_w = word[12:0];
        loaded.src_h = word[28:16];
      end
      5'd7:    loaded.w_min = word;
      5'd8:    loaded.background = word;
      5'd9:    loaded.h00 = word;
      5'd10:   loaded.h01 = word;
      5'd11:   loaded.h02 = word;
      5'd12:   loaded.h10 = word;
      5'd13:   loaded.h11 = word;
      5'd14:   loaded.h12 = word;
      5'd15:   loaded.h20 = word;
      5'd16:   loaded.h21 = word;
      default: loaded.h22 = word;
    endcase
    return loaded;
  endfunction

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  logic [9:0] word_address;
  logic       view_hit;
  logic [1:0] view_index;
  logic [4:0] view_word_index;
  logic       canvas_hit;
  logic       descriptor_hit;
  logic       address_valid;

  assign word_address    = apb_paddr[11:2];
  assign view_index      = apb_paddr[8:7] - 2'd2;
  assign view_word_index = apb_paddr[6:2];

  assign view_hit   = (apb_paddr[11:7] >= 5'd2) && (apb_paddr[11:7] <= 5'd5) && (view_word_index < 5'(VIEW_WORDS));
  assign canvas_hit = (word_address == WORD_CANVAS_BASE_LO) || (word_address == WORD_CANVAS_BASE_HI) || (word_address == WORD_CANVAS_STRIDE);

  assign descriptor_hit = view_hit || canvas_hit;

  always_comb begin
    case (word_address)
      WORD_CTRL,
      WORD_STATUS,
      WORD_IRQ_ENABLE,
      WORD_IRQ_STATUS,
      WORD_CANVAS_BASE_LO,
      WORD_CANVAS_BASE_HI,
      WORD_CANVAS_STRIDE,
      WORD_CLAMP_COUNT,
      WORD_PIXEL_COUNT: address_valid = 1'b1;
      default:          address_valid = view_hit;
    endcase
  end

  // ----------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------

  logic        capture_pending;
  logic        write_wait;
  logic        access_go;
  logic        write_go;
  logic [31:0] byte_mask;
  logic [31:0] set_bits;

  // A descriptor write waits while the core may still be capturing, so
  // the programmed copy never moves under the capture.
  assign write_wait = apb_pwrite && descriptor_hit && capture_pending;

  // An access is decided in its setup phase, or later while it waits,
  // so pready comes from a flop and an access with no wait still ends
  // in its first access cycle.
  assign access_go = apb_psel && !(apb_penable && apb_pready) && !write_wait && !rst;
  assign write_go  = access_go && apb_pwrite && address_valid;

  assign byte_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign set_bits  = apb_pwdata & byte_mask;

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  logic       busy_flag;
  logic       busy;
  logic [2:0] core_reset_hold;
  logic       core_reset_status;
  logic       axi_error;
  logic       start_refused;
  logic       frame_reset;
  logic       aborted;
  logic       abort_sent;
  logic [1:0] irq_enable;
  logic [1:0] irq_status;

  assign busy              = busy_flag || frame_active;
  assign core_reset_status = core_rst || (core_reset_hold != 3'd0);

  // ----------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------

  view_desc_t [VIEWS-1:0] view_regs;
  canvas_desc_t           canvas_regs;
  logic                   descriptor_write;
  logic                   descriptor_enable;
  logic                   descriptor_clk;
  logic [31:0]            read_word;
  logic [31:0]            write_word;

  assign descriptor_write  = write_go && descriptor_hit;
  assign descriptor_enable = descriptor_write || rst;

  // The gate opens during reset too, so the reset reaches every flop
  clock_gate u_descriptor_gate (
    .clk         (pclk),
    .enable      (descriptor_enable),
    .test_enable (test_enable),
    .gclk        (descriptor_clk)
  );

  // Strobes merge the write into the addressed word as read
  assign write_word = (read_word & ~byte_mask) | set_bits;

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      view_regs   <= '0;
      canvas_regs <= '0;
    end
    else begin
      for (int view = 0; view < VIEWS; view++) begin
        if (descriptor_write && view_hit && (view_index == 2'(view))) begin
          view_regs[view] <= view_load(view_regs[view], view_word_index, write_word);
        end
      end
      if (descriptor_write && (word_address == WORD_CANVAS_BASE_LO)) begin
        canvas_regs.base[26:0] <= write_word[31:5];
      end
      if (descriptor_write && (word_address == WORD_CANVAS_BASE_HI)) begin
        canvas_regs.base[34:27] <= write_word[7:0];
      end
      if (descriptor_write && (word_address == WORD_CANVAS_STRIDE)) begin
        canvas_regs.stride <= write_word[19:5];
      end
    end
  end

  assign views  = view_regs;
  assign canvas = canvas_regs;

  // ----------------------------------------------------------------
  // Start and abort
  // ----------------------------------------------------------------

  logic ctrl_write;
  logic start_write;
  logic start_accept;
  logic start_refuse;
  logic abort_accept;

  assign ctrl_write   = write_go && (word_address == WORD_CTRL);
  assign start_write  = ctrl_write && set_bits[0];
  assign start_accept = start_write && !busy && !core_reset_status;
  assign start_refuse = start_write && (busy || core_reset_status);
  assign abort_accept = ctrl_write && set_bits[1] && busy;

  assign start_request = start_accept;
  assign abort_request = abort_accept;

  // ----------------------------------------------------------------
  // Frame-active edges and done
  // ----------------------------------------------------------------

  logic       active_last;
  logic       active_rise;
  logic       active_fall;
  logic [1:0] done_stage;
  logic       done;

  assign active_rise = frame_active && !active_last;
  assign active_fall = !frame_active && active_last;

  always_ff @(posedge pclk) begin
    if (rst || core_rst) begin
      active_last <= 1'b0;
    end
    else begin
      active_last <= frame_active;
    end
  end

  // A fall is taken as done only if no core reset is seen within two
  // cycles, because a core reset drops the level before it shows here.
  // A start clears the stages, so a fall that belongs to a frame left
  // over from a presetn reset never completes the new frame.
  always_ff @(posedge pclk) begin
    if (rst || core_rst || start_accept) begin
      done_stage <= 2'b00;
    end
    else begin
      done_stage <= {done_stage[0], active_fall};
    end
  end

  assign done = done_stage[1] && busy_flag && !core_rst;

  // ----------------------------------------------------------------
  // Frame state
  // ----------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (rst || core_rst) begin
      busy_flag <= 1'b0;
    end
    else if (start_accept) begin
      busy_flag <= 1'b1;
    end
    else if (done) begin
      busy_flag <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst || core_rst) begin
      capture_pending <= 1'b0;
    end
    else if (start_accept) begin
      capture_pending <= 1'b1;
    end
    else if (active_rise || done) begin
      capture_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst || start_accept) begin
      abort_sent <= 1'b0;
    end
    else if (abort_accept) begin
      abort_sent <= 1'b1;
    end
  end

  // The hold runs on from a core reset that outlasts presetn
  always_ff @(posedge pclk) begin
    if (core_rst) begin
      core_reset_hold <= 3'd4;
    end
    else if (rst) begin
      core_reset_hold <= 3'd0;
    end
    else if (core_reset_hold != 3'd0) begin
      core_reset_hold <= core_reset_hold - 3'd1;
    end
  end

  // ----------------------------------------------------------------
  // Sticky status bits
  // ----------------------------------------------------------------

  logic status_write;

  assign status_write = write_go && (word_address == WORD_STATUS);

  // An event and a clear in one cycle leave the bit set
  always_ff @(posedge pclk) begin
    if (rst) begin
      axi_error     <= 1'b0;
      start_refused <= 1'b0;
      frame_reset   <= 1'b0;
      aborted       <= 1'b0;
    end
    else begin
      if (done && frame_error) begin
        axi_error <= 1'b1;
      end
      else if (status_write && set_bits[8]) begin
        axi_error <= 1'b0;
      end

      if (start_refuse) begin
        start_refused <= 1'b1;
      end
      else if (status_write && set_bits[9]) begin
        start_refused <= 1'b0;
      end

      if (core_rst && busy_flag) begin
        frame_reset <= 1'b1;
      end
      else if (status_write && set_bits[10]) begin
        frame_reset <= 1'b0;
      end

      if (done && abort_sent) begin
        aborted <= 1'b1;
      end
      else if (status_write && set_bits[11]) begin
        aborted <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame results
  // ----------------------------------------------------------------

  logic [31:0] clamp_result;
  logic [31:0] pixel_result;

  // The counts come from the clk domain and hold still while the
  // frame-active level is low, which a confirmed done guarantees.
  always_ff @(posedge pclk) begin
    if (rst) begin
      clamp_result <= 32'd0;
      pixel_result <= 32'd0;
    end
    else if (done) begin
      clamp_result <= clamp_count;
      pixel_result <= pixel_count;
    end
  end

  // ----------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------

  logic irq_enable_write;
  logic irq_status_write;

  assign irq_enable_write = write_go && (word_address == WORD_IRQ_ENABLE);
  assign irq_status_write = write_go && (word_address == WORD_IRQ_STATUS);

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_enable <= 2'b00;
    end
    else if (irq_enable_write) begin
      irq_enable <= write_word[1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_status <= 2'b00;
    end
    else begin
      if (done) begin
        irq_status[0] <= 1'b1;
      end
      else if (irq_status_write && set_bits[0]) begin
        irq_status[0] <= 1'b0;
      end

      if (done && frame_error) begin
        irq_status[1] <= 1'b1;
      end
      else if (irq_status_write && set_bits[1]) begin
        irq_status[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq <= 1'b0;
    end
    else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ----------------------------------------------------------------
  // Read data and response
  // ----------------------------------------------------------------

  always_comb begin
    case (word_address)
      WORD_STATUS:         read_word = {20'd0, aborted, frame_reset, start_refused, axi_error, 5'd0, core_reset_status, capture_pending, busy};
      WORD_IRQ_ENABLE:     read_word = {30'd0, irq_enable};
      WORD_IRQ_STATUS:     read_word = {30'd0, irq_status};
      WORD_CANVAS_BASE_LO: read_word = {canvas_regs.base[26:0], 5'd0};
      WORD_CANVAS_BASE_HI: read_word = {24'd0, canvas_regs.base[34:27]};
      WORD_CANVAS_STRIDE:  read_word = {12'd0, canvas_regs.stride, 5'd0};
      WORD_CLAMP_COUNT:    read_word = clamp_result;
      WORD_PIXEL_COUNT:    read_word = pixel_result;
      default:             read_word = view_hit ? view_word(view_regs[view_index], view_word_index) : 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end
    else begin
      apb_pready  <= access_go;
      apb_pslverr <= access_go && !address_valid;
      apb_prdata  <= (access_go && !apb_pwrite && address_valid) ? read_word : 32'd0;
    end
  end

endmodule
