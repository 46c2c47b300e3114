// ------------------------------------------------------------------
// warp_engine_tb.sv
// Self-checking top-level testbench of the warp engine
// ------------------------------------------------------------------

module warp_engine_tb;
  import warp_bench_pkg::*;

  localparam real RESET_NS      = 80.0;
  localparam real PCLK_NS       = 10.0;
  localparam int  MAX_REGISTERS = 1024;
  localparam int  MAX_SOURCE    = 1 << 18;
  localparam int  MAX_EXPECT    = 1 << 17;

  // Polling limit of a frame, in pclk cycles
  localparam int  FRAME_PCLK    = 20000;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic clk     = 0;
  logic pclk    = 0;
  logic rst_n   = 0;
  logic presetn = 0;

  real         period_ns = 0.943;
  int unsigned seed      = 1;
  string       test      = "workload";
  string       cases     = "tests/cases";

  // The period is split in whole picoseconds, so that the clock keeps its exact period.
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    int unsigned phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = 1000 + (seed * 3137) % 8000;
    #(real'(phase_ps) / 1000.0);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          irq;

  logic          axi_rd_arvalid;
  logic          axi_rd_arready;
  logic [39:0]   axi_rd_araddr;
  logic [7:0]    axi_rd_arlen;
  logic          axi_rd_rvalid;
  logic          axi_rd_rready;
  logic [255:0]  axi_rd_rdata;
  logic [1:0]    axi_rd_rresp;
  logic          axi_rd_rlast;

  logic          axi_wr_awvalid;
  logic          axi_wr_awready;
  logic [39:0]   axi_wr_awaddr;
  logic [7:0]    axi_wr_awlen;
  logic          axi_wr_wvalid;
  logic          axi_wr_wready;
  logic [255:0]  axi_wr_wdata;
  logic [31:0]   axi_wr_wstrb;
  logic          axi_wr_wlast;
  logic          axi_wr_bvalid;
  logic          axi_wr_bready;
  logic [1:0]    axi_wr_bresp;

  logic [11:0]   scan_out;

  warp_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bresp   (axi_wr_bresp),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Bus models
  // ------------------------------------------------------------------

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  axi_memory memory_model (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .araddr  (axi_rd_araddr),
    .arlen   (axi_rd_arlen),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready),
    .rdata   (axi_rd_rdata),
    .rresp   (axi_rd_rresp),
    .rlast   (axi_rd_rlast),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready),
    .bresp   (axi_wr_bresp)
  );

  axi_monitor monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .araddr  (axi_rd_araddr),
    .arlen   (axi_rd_arlen),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready),
    .rlast   (axi_rd_rlast),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready)
  );

  // Rising edges of irq once presetn has acted
  int unsigned irq_rises = 0;
  bit          irq_armed = 0;
  logic        irq_before = 0;

  always @(posedge pclk) begin
    if (!presetn)
      irq_armed <= 1;
    else if (irq_armed && irq && !irq_before)
      irq_rises <= irq_rises + 1;
    irq_before <= irq_armed && presetn && irq;
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  bit [31:0] info [8];
  bit [43:0] register_lines [MAX_REGISTERS];
  bit [71:0] source_lines [MAX_SOURCE];
  bit [71:0] expect_lines [MAX_EXPECT];
  string     case_name = "";

  task automatic load_case(input string name);
    string folder = {cases, "/", name, "/"};
    case_name = name;
    for (int index = 0; index < 8; index++)
      info[index] = '1;
    $readmemh({folder, "info.hex"}, info);
    if (info[0] > MAX_REGISTERS || info[1] > MAX_SOURCE || info[2] > MAX_EXPECT)
      fail($sformatf("case %s is larger than the bench holds", name));
    $readmemh({folder, "regs.hex"}, register_lines);
    $readmemh({folder, "src.hex"}, source_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $display("%0t case %s: %0d registers, %0d texels, %0d pixels, %0d tiles", $realtime, name,
             info[0], info[1], info[2], info[7]);
  endtask

  task automatic load_source();
    for (int index = 0; index < int'(info[1]); index++) begin
      if (source_lines[index][33:32] != 0)
        fail($sformatf("texel address %h of case %s is not word aligned", source_lines[index][71:32], case_name));
      memory[source_lines[index][71:34]] = source_lines[index][31:0];
    end
  endtask

  // ------------------------------------------------------------------
  // Frame geometry, from the case's register writes
  // ------------------------------------------------------------------

  bit [39:0]   canvas_base = '0;
  bit [39:0]   canvas_shift = '0;
  bit [39:0]   canvas_stride = '0;
  bit          view_enable [4];
  int unsigned view_x [4];
  int unsigned view_y [4];
  int unsigned view_width [4];
  int unsigned view_height [4];
  int unsigned tile_width [4];
  int unsigned tile_height [4];
  int unsigned first_tile [4];
  int unsigned tile_count = 0;

  task automatic arm_frame();
    bit [31:0] image [bit [11:0]];
    image.delete();
    for (int index = 0; index < int'(info[0]); index++)
      image[register_lines[index][43:32]] = register_lines[index][31:0];

    canvas_base   = {image[CANVAS_BASE_HI][7:0], image[CANVAS_BASE_LO][31:5], 5'b0} + canvas_shift;
    canvas_stride = {20'b0, image[CANVAS_STRIDE][19:5], 5'b0};
    tile_count = 0;
    for (int view = 0; view < 4; view++) begin
      bit [31:0] control     = image[view_register(view, VIEW_CTRL)];
      bit [31:0] origin      = image[view_register(view, OUT_ORIGIN)];
      bit [31:0] size        = image[view_register(view, OUT_SIZE)];
      bit [31:0] source_size = image[view_register(view, SRC_SIZE)];
      bit [39:0] source_base = {image[view_register(view, SRC_BASE_HI)][7:0], image[view_register(view, SRC_BASE_LO)][31:5], 5'b0};
      bit [39:0] stride      = {20'b0, image[view_register(view, SRC_STRIDE)][19:5], 5'b0};
      view_enable[view]   = control[0];
      tile_width[view]    = 1 << control[6:4];
      tile_height[view]   = 1 << control[10:8];
      view_x[view]        = origin[11:0];
      view_y[view]        = origin[27:16];
      view_width[view]    = size[12:0];
      view_height[view]   = size[28:16];
      first_tile[view]    = tile_count;
      buffer_enable[view] = control[0];
      buffer_first[view]  = source_base;
      buffer_last[view]   = source_base + 40'(source_size[28:16]) * stride - 1;
      buffer_stride[view] = stride;
      buffer_width[view]  = source_size[12:0];
      if (control[0])
        tile_count += (view_width[view] / tile_width[view]) * (view_height[view] / tile_height[view]);
    end
    if (tile_count != info[7])
      fail($sformatf("case %s decodes to %0d tiles, its info says %0d", case_name, tile_count, info[7]));

    expected.delete();
    for (int index = 0; index < int'(info[2]); index++) begin
      bit [39:0] address = expect_lines[index][71:32] + canvas_shift;
      if (inside_buffer(address, address))
        fail($sformatf("pixel at %h of case %s lies in a source buffer", address, case_name));
      expected[address[39:2]] = expect_lines[index][31:0];
    end
    if (expected.num() != info[2])
      fail($sformatf("expect.hex of case %s lists a pixel twice", case_name));
  endtask

  // Tile number of a pixel in frame order, or -1. Views of the case must not overlap.
  function automatic int tile_of(bit [37:0] word);
    bit [39:0]   offset = {word, 2'b00} - canvas_base;
    int unsigned y = offset / canvas_stride;
    int unsigned x = (offset % canvas_stride) / 4;
    for (int view = 0; view < 4; view++)
      if (view_enable[view] && x >= view_x[view] && x < view_x[view] + view_width[view]
          && y >= view_y[view] && y < view_y[view] + view_height[view])
        return first_tile[view] + ((y - view_y[view]) / tile_height[view]) * (view_width[view] / tile_width[view])
               + (x - view_x[view]) / tile_width[view];
    return -1;
  endfunction

  function automatic int unsigned tile_size(int tile);
    for (int view = 3; view >= 0; view--)
      if (view_enable[view] && tile >= int'(first_tile[view]))
        return tile_width[view] * tile_height[view];
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  // Register contents as written by the bench, zero after presetn
  bit [31:0] shadow [bit [11:0]];

  function automatic bit [31:0] shadow_of(bit [11:0] address);
    return shadow.exists(address) ? shadow[address] : 32'h0;
  endfunction

  function automatic void note_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask = writable(address);
    for (int lane = 0; lane < 4; lane++)
      if (!strobe[lane])
        mask[8 * lane +: 8] = 0;
    address[1:0] = 0;
    if (writable(address) != 0)
      shadow[address] = (shadow_of(address) & ~mask) | (data & mask);
  endfunction

  function automatic void check_response(bit write, bit [11:0] address, bit [31:0] data, bit error);
    if (error != !mapped(address))
      fail($sformatf("%s of %h gives PSLVERR %0d", write ? "write" : "read", address, error));
    if (!write && error && data != 0)
      fail($sformatf("read of unmapped %h returns %h", address, data));
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit        error;
    apb.access(1, address, data, strobe, unused, error);
    check_response(1, address, data, error);
    note_write(address, data, strobe);
  endtask

  task automatic reg_write_now(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit        error;
    apb.access_now(1, address, data, strobe, unused, error);
    check_response(1, address, data, error);
    note_write(address, data, strobe);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb.access(0, address, 32'h0, 4'h0, data, error);
    check_response(0, address, data, error);
  endtask

  task automatic reg_read_now(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb.access_now(0, address, 32'h0, 4'h0, data, error);
    check_response(0, address, data, error);
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic expect_status(input bit [31:0] data, input int bit_number, input bit value, input string when);
    if (data[bit_number] != value)
      fail($sformatf("STATUS bit %0d is %0d %s (STATUS %h)", bit_number, data[bit_number], when, data));
  endtask

  // Writes the case's registers, with the canvas moved by canvas_shift
  task automatic program_case();
    bit [39:0] base = '0;
    for (int index = 0; index < int'(info[0]); index++) begin
      if (register_lines[index][43:32] == CANVAS_BASE_LO)
        base[31:0] = register_lines[index][31:0];
      if (register_lines[index][43:32] == CANVAS_BASE_HI)
        base[39:32] = register_lines[index][7:0];
    end
    base = {base[39:5], 5'b0} + canvas_shift;

    for (int index = 0; index < int'(info[0]); index++) begin
      bit [11:0] address = register_lines[index][43:32];
      bit [31:0] data    = register_lines[index][31:0];
      if (address == CTRL)
        fail($sformatf("regs.hex of case %s writes CTRL", case_name));
      if (address == CANVAS_BASE_LO)
        data = base[31:0];
      if (address == CANVAS_BASE_HI)
        data = {24'b0, base[39:32]};
      reg_write(address, data);
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic and timing
  // ------------------------------------------------------------------

  task automatic traffic(input string kind);
    case (kind)
      "plain": begin
        memory_model.ar_ready_percent  = 100;
        memory_model.r_valid_percent   = 100;
        memory_model.aw_ready_percent  = 100;
        memory_model.w_ready_percent   = 100;
        memory_model.b_valid_percent   = 100;
        memory_model.read_latency_min  = 20;
        memory_model.read_latency_max  = 20;
        memory_model.write_latency_min = 20;
        memory_model.write_latency_max = 20;
      end
      "random": begin
        memory_model.ar_ready_percent  = 30 + $urandom % 71;
        memory_model.r_valid_percent   = 30 + $urandom % 71;
        memory_model.aw_ready_percent  = 30 + $urandom % 71;
        memory_model.w_ready_percent   = 30 + $urandom % 71;
        memory_model.b_valid_percent   = 30 + $urandom % 71;
        memory_model.read_latency_min  = 2 + $urandom % 10;
        memory_model.read_latency_max  = 20 + $urandom % 60;
        memory_model.write_latency_min = 1 + $urandom % 10;
        memory_model.write_latency_max = 10 + $urandom % 60;
      end
      default: begin
        memory_model.ar_ready_percent  = 10 + $urandom % 21;
        memory_model.r_valid_percent   = 10 + $urandom % 21;
        memory_model.aw_ready_percent  = 10 + $urandom % 21;
        memory_model.w_ready_percent   = 10 + $urandom % 21;
        memory_model.b_valid_percent   = 10 + $urandom % 21;
        memory_model.read_latency_min  = 10;
        memory_model.read_latency_max  = 150;
        memory_model.write_latency_min = 10;
        memory_model.write_latency_max = 150;
      end
    endcase
    $display("%0t traffic %s: ready %0d %0d %0d %0d %0d percent, latency %0d to %0d", $realtime, kind,
             memory_model.ar_ready_percent, memory_model.r_valid_percent, memory_model.aw_ready_percent,
             memory_model.w_ready_percent, memory_model.b_valid_percent,
             memory_model.read_latency_min, memory_model.read_latency_max);
  endtask

  task automatic clk_cycles(input int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(input int unsigned count);
    repeat (count) @(negedge pclk);
  endtask

  // ------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------

  longint unsigned start_cycle = 0;

  function automatic void prefill();
    foreach (expected[word])
      memory[word] = ~expected[word];
    written.delete();
  endfunction

  task automatic start_frame();
    memory_model.clear_counts();
    monitor.clear_frame();
    monitor.resident_pixels = info[6];
    frame_open = 1;
    reg_write(CTRL, 32'h1 << START);
    start_cycle = monitor.cycle;
  endtask

  // Polls STATUS until BUSY clears, then closes the frame for the monitor
  task automatic wait_idle(output bit [31:0] status, input int unsigned limit_pclk = FRAME_PCLK);
    int unsigned polls = 0;
    reg_read(STATUS, status);
    while (status[BUSY]) begin
      pclk_cycles(4);
      polls++;
      if (polls * 6 > limit_pclk)
        fail($sformatf("frame of case %s did not end within %0d pclk cycles (STATUS %h, %0d pixels written)",
                       case_name, limit_pclk, status, monitor.pixels));
      reg_read(STATUS, status);
    end
    frame_open = 0;
  endtask

  task automatic expect_irq(input bit level);
    pclk_cycles(2);
    if (irq !== level)
      fail($sformatf("irq is %b, expected %0d", irq, level));
  endtask

  // Checks the end of a frame that ran to its done
  task automatic check_done(input bit [31:0] status, input bit [31:0] sticky, input bit [1:0] irq_status);
    bit [31:0] data;
    if ((status & ~STICKY) != 0 || (status & STICKY) != sticky)
      fail($sformatf("STATUS is %h after the frame, expected %h", status, sticky));
    reg_read(IRQ_STATUS, data);
    if (data != {30'b0, irq_status})
      fail($sformatf("IRQ_STATUS is %h after the frame, expected %h", data, irq_status));
    expect_irq((irq_status & shadow_of(IRQ_ENABLE)) != 0);
    if (memory_model.outstanding() != 0)
      fail($sformatf("the frame ended with %0d bursts outstanding", memory_model.outstanding()));
  endtask

  task automatic check_counts();
    expect_register(CLAMP_COUNT, info[3]);
    expect_register(PIXEL_COUNT, info[4]);
    if (monitor.pixels != info[4])
      fail($sformatf("%0d pixels were written, the case expects %0d", monitor.pixels, info[4]));
  endtask

  function automatic void check_canvas(bit full);
    int unsigned wrong = 0;
    foreach (expected[word]) begin
      if (!full && !written.exists(word))
        continue;
      if (read_word(word) != expected[word]) begin
        if (wrong < 8)
          $display("pixel at %h is %h, expected %h%s", {word, 2'b00}, read_word(word), expected[word],
                   written.exists(word) ? "" : " (never written)");
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%0d pixels of case %s are wrong", wrong, case_name));
  endfunction

  // The pixels written must make whole tiles at the head of the frame order
  function automatic int unsigned check_prefix();
    int unsigned count [int];
    int unsigned complete = 0;

    // Cleared first, since Verilator 5.032 keeps a local associative array between calls
    count.delete();
    foreach (written[word]) begin
      int tile = tile_of(word);
      if (count.exists(tile))
        count[tile]++;
      else
        count[tile] = 1;
    end
    while (count.exists(complete) && count[complete] == tile_size(complete))
      complete++;
    foreach (count[tile])
      if (tile >= int'(complete))
        fail($sformatf("tile %0d has %0d pixels written after %0d whole tiles", tile, count[tile], complete));
    check_canvas(0);
    return complete;
  endfunction

  task automatic clear_flags();
    reg_write(STATUS, STICKY);
    reg_write(IRQ_STATUS, 32'h3);
    expect_irq(0);
  endtask

  // No done, interrupt or traffic may follow
  task automatic expect_quiet(input int unsigned cycles = 30);
    bit [31:0] data;
    pclk_cycles(cycles);
    reg_read(IRQ_STATUS, data);
    if (data != 0)
      fail($sformatf("IRQ_STATUS is %h with no frame running", data));
    reg_read(STATUS, data);
    if (data[BUSY] || data[CAPTURE_PENDING])
      fail($sformatf("STATUS is %h with no frame running", data));
  endtask

  task automatic full_frame();
    bit [31:0] status;
    prefill();
    start_frame();
    wait_idle(status);
    check_done(status, 0, 2'b01);
    check_counts();
    check_canvas(1);
    clear_flags();
    expect_quiet();
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    load_source();
    arm_frame();
    program_case();
    reg_write(IRQ_ENABLE, 32'h3);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset();
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    frame_open = 0;
  endtask

  task automatic config_reset();
    presetn = 0;
    #(RESET_NS);
    presetn = 1;
    shadow.delete();
  endtask

  task automatic both_resets();
    rst_n   = 0;
    presetn = 0;
    #(RESET_NS);
    rst_n   = 1;
    presetn = 1;
    frame_open = 0;
    shadow.delete();
  endtask

  // Every register reads its reset value
  task automatic expect_reset_values(input bit busy);
    bit [31:0] data;
    reg_read(STATUS, data);
    if (data != {31'b0, busy})
      fail($sformatf("STATUS reads %h after presetn, expected %h", data, busy));
    for (bit [11:0] address = IRQ_ENABLE; address <= PIXEL_COUNT; address += 4)
      if (mapped(address))
        expect_register(address, 32'h0);
    for (int view = 0; view < 4; view++)
      for (bit [11:0] offset = 0; offset <= VIEW_LAST; offset += 4)
        expect_register(view_register(view, offset), 32'h0);
  endtask

  // Waits until CORE_RESET clears, and returns STATUS
  task automatic wait_core_settled(output bit [31:0] status);
    int unsigned polls = 0;
    reg_read(STATUS, status);
    while (status[CORE_RESET]) begin
      polls++;
      if (polls > 50)
        fail($sformatf("CORE_RESET stays set (STATUS %h)", status));
      reg_read(STATUS, status);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  // One 32 x 32 window read as 32 rows of at most five beats
  localparam int unsigned WINDOW_BEATS = 160;

  task automatic test_workload();
    longint unsigned span;
    longint unsigned frame_cycles;
    int unsigned     resident_rate;
    int unsigned     resident_beats;
    traffic("plain");
    setup_case("workload");
    full_frame();

    if (info[6] <= 128 || monitor.resident_first == 0 || monitor.resident_last <= monitor.resident_first)
      fail("the resident run of the workload was not measured");
    span           = monitor.resident_last - monitor.resident_first;
    frame_cycles   = monitor.last_response - start_cycle;
    resident_rate  = 32'((64'(info[6] - 128) * 1000 + span / 2) / span);
    resident_beats = monitor.resident_last_beats - monitor.resident_first_beats;
    $display("resident run: %0d pixels, cycles %0d to %0d, %0d read beats", info[6], monitor.resident_first,
             monitor.resident_last, resident_beats);
    $display("frame: %0d pixels in %0d cycles", monitor.pixels, frame_cycles);
    $display("FIGURE resident_pixels_per_kcycle %0d", resident_rate);
    $display("FIGURE resident_mean_probes_x100 %0d", info[5]);
    $display("FIGURE frame_pixels_per_kcycle %0d", (monitor.pixels * 1000 + frame_cycles / 2) / frame_cycles);
    $display("FIGURE cycles %0d", frame_cycles);

    // The tiles of the resident run share one window, so at most the next view's window is read meanwhile.
    if (resident_beats > WINDOW_BEATS)
      fail($sformatf("%0d read beats during the resident run, which shares one window", resident_beats));
    if (info[5] <= 400 && resident_rate < 500)
      fail($sformatf("resident rate %0d is below 500 pixels per 1000 cycles at %0d probes x100", resident_rate, info[5]));
  endtask

  // ------------------------------------------------------------------
  // Runs: mixed, edges, horizon
  // ------------------------------------------------------------------

  task automatic test_case(input string name);
    traffic("random");
    setup_case(name);
    full_frame();
  endtask

  // Image edges, then both side edges of a 4096-texel source
  task automatic test_edges();
    test_case("edges");
    test_case("wide");
    test_case("horizon");
  endtask

  // The canvas is moved to page offset 4000, so that rows of 32-pixel tiles cross a 4 KB boundary.
  task automatic test_mixed();
    test_case("mixed");
    canvas_shift = 40'(4000) - 40'(canvas_base[11:0]);
    arm_frame();
    program_case();
    $display("%0t canvas moved to %h", $realtime, canvas_base);
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Run: far
  // ------------------------------------------------------------------

  // Stops one side of the memory model for a while, during a frame, after a number of bursts
  task automatic stall(input bit writes, input int unsigned after_bursts, input int unsigned cycles);
    for (int guard = 0; (writes ? monitor.write_bursts : monitor.read_bursts) < after_bursts; guard++) begin
      if (guard > 40000)
        fail($sformatf("no %s burst %0d to stall after", writes ? "write" : "read", after_bursts));
      clk_cycles(1);
    end
    if (writes) begin
      memory_model.aw_ready_percent = 0;
      memory_model.w_ready_percent  = 0;
    end else begin
      memory_model.r_valid_percent  = 0;
    end
    clk_cycles(cycles);
  endtask

  task automatic stalled_frame(input bit writes, input int unsigned after_bursts, input int unsigned cycles);
    bit [31:0] status;
    prefill();
    start_frame();
    stall(writes, after_bursts, cycles);
    traffic("random");
    wait_idle(status);
    check_done(status, 0, 2'b01);
    check_counts();
    check_canvas(1);
    clear_flags();
    expect_quiet();
  endtask

  // Held reads leave the frame waiting for texels, and held writes let finished tiles
  // pile up inside the engine. The third frame is aborted while its writes are held.
  task automatic test_far();
    traffic("random");
    setup_case("far");
    for (int writes = 0; writes < 2; writes++)
      stalled_frame(writes, 3, 3000);

    prefill();
    start_frame();
    stall(1, 8, 3000);
    reg_write(CTRL, 32'h1 << ABORT);
    traffic("random");
    finish_aborted_frame();
    full_frame();

    // Held writes fill the reorder buffer with whole 32-pixel tiles, so the fill of the
    // next tile ends while its first pixel cannot be dispatched.
    setup_case("backlog");
    stalled_frame(1, 3, 3000);
  endtask

  // ------------------------------------------------------------------
  // Run: reuse
  // ------------------------------------------------------------------

  // The second frame is programmed while the first runs, and started as soon as it ends.
  task automatic test_reuse();
    bit [31:0] status;
    bit [31:0] first_info [8];
    traffic("random");
    setup_case("reuse_a");
    prefill();
    start_frame();
    first_info = info;
    load_case("reuse_b");
    program_case();
    wait_idle(status);
    check_done(status, 0, 2'b01);
    expect_register(CLAMP_COUNT, first_info[3]);
    expect_register(PIXEL_COUNT, first_info[4]);
    if (monitor.pixels != first_info[4])
      fail($sformatf("frame reuse_a wrote %0d pixels, the case expects %0d", monitor.pixels, first_info[4]));
    check_canvas(1);
    reg_write(IRQ_STATUS, 32'h3);

    load_source();
    arm_frame();
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_core
  // ------------------------------------------------------------------

  // After a core reset: an access at once, STATUS, a refused START, then settling
  task automatic after_core_reset(input bit frame_was_running, input bit done_possible);
    bit [31:0] status;
    bit [31:0] flags;
    reg_read_now(STATUS, status);
    expect_status(status, BUSY, 0, "right after a core reset");
    expect_status(status, CAPTURE_PENDING, 0, "right after a core reset");
    expect_status(status, CORE_RESET, 1, "right after a core reset");
    reg_write_now(CTRL, 32'h1 << START);
    wait_core_settled(status);
    expect_status(status, START_REFUSED, 1, "after a START during a core reset");
    expect_status(status, BUSY, 0, "after a START during a core reset");
    reg_read(IRQ_STATUS, flags);
    if (done_possible) begin
      if (status[FRAME_RESET] == flags[DONE])
        fail($sformatf("a core reset at the end of a frame gives STATUS %h, IRQ_STATUS %h", status, flags));
    end else begin
      expect_status(status, FRAME_RESET, frame_was_running, "after a core reset");
      if (flags != 0)
        fail($sformatf("IRQ_STATUS is %h after a core reset", flags));
    end
    clear_flags();
    expect_quiet();
  endtask

  task automatic core_reset_in_frame();
    int unsigned rises = irq_rises;
    core_reset();
    after_core_reset(1, 0);
    if (irq_rises != rises)
      fail("irq rose around a core reset");
    full_frame();
  endtask

  // The count of starts is odd at the resets of the read and capture sweeps and even at the
  // others, and one abort has crossed before the capture sweep, so that a toggle left on either
  // side of a crossing shows as a false start or abort.
  task automatic test_reset_core();
    bit [31:0]   status;
    int unsigned write_offsets [] = '{0, 1, 2, 3, 4, 10, 19, 20, 21, 22};
    traffic("plain");
    setup_case("small");

    // Between AR and the data of a read burst, then on each beat of another
    for (int offset = 0; offset <= 16; offset += 4) begin
      prefill();
      start_frame();
      for (int guard = 0; monitor.read_bursts < 3; guard++) begin
        if (guard > 20000)
          fail("no third read burst");
        clk_cycles(1);
      end
      clk_cycles(offset);
      core_reset_in_frame();
    end
    for (int offset = 0; offset < 6; offset++) begin
      prefill();
      start_frame();
      for (int guard = 0; monitor.read_burst_starts < 2; guard++) begin
        if (guard > 20000)
          fail("no second read burst");
        clk_cycles(1);
      end
      clk_cycles(offset);
      core_reset_in_frame();
    end

    // Each cycle from AW to B of a write burst
    full_frame();
    foreach (write_offsets[index]) begin
      prefill();
      start_frame();
      for (int guard = 0; monitor.write_bursts < 3; guard++) begin
        if (guard > 20000)
          fail("no third write burst");
        clk_cycles(1);
      end
      clk_cycles(write_offsets[index]);
      core_reset_in_frame();
    end

    // During the capture handshake
    prefill();
    start_frame();
    reg_write(CTRL, 32'h1 << ABORT);
    wait_idle(status);
    check_done(status, 32'h1 << ABORTED, 2'b01);
    void'(check_prefix());
    clear_flags();
    for (int offset = 0; offset < 5; offset++) begin
      prefill();
      start_frame();
      pclk_cycles(offset);
      clk_cycles(1 + offset);
      core_reset();
      after_core_reset(1, 0);
      full_frame();
    end

    // Across the done crossing, from the last write response
    full_frame();
    for (int offset = 0; offset < 48; offset += 6) begin
      prefill();
      start_frame();
      for (int guard = 0; monitor.pixels < info[4] || monitor.responses < monitor.write_bursts; guard++) begin
        if (guard > 20000)
          fail("the frame did not write all its pixels");
        clk_cycles(1);
      end
      clk_cycles(offset);
      core_reset();
      after_core_reset(1, 1);
      full_frame();
    end

    // While idle after a one-pixel frame, the first since a core reset
    load_case("dot");
    load_source();
    arm_frame();
    program_case();
    core_reset();
    after_core_reset(0, 0);
    full_frame();
    core_reset();
    after_core_reset(0, 0);
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_cfg
  // ------------------------------------------------------------------

  task automatic config_reset_idle();
    bit [31:0] status;
    int unsigned rises = irq_rises;
    pclk_cycles(1);
    config_reset();
    reg_read_now(STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS is %h right after presetn with no frame", status));
    expect_quiet();
    expect_reset_values(0);
    if (irq_rises != rises)
      fail("irq rose around presetn");
  endtask

  task automatic test_reset_cfg();
    bit [31:0]   status;
    int unsigned rises;
    int unsigned capture_cycles;
    traffic("random");
    setup_case("small");

    // One plain frame and one aborted, so that two starts and one abort have crossed
    full_frame();
    prefill();
    start_frame();
    for (int guard = 0; monitor.read_bursts < 1; guard++) begin
      if (guard > 20000)
        fail("no read burst");
      clk_cycles(1);
    end
    reg_write(CTRL, 32'h1 << ABORT);
    wait_idle(status);
    check_done(status, 32'h1 << ABORTED, 2'b01);
    void'(check_prefix());
    clear_flags();

    // Idle presetn after an even and after an odd number of starts, the aborts odd
    config_reset_idle();
    program_case();
    reg_write(IRQ_ENABLE, 32'h3);
    full_frame();
    config_reset_idle();
    program_case();
    reg_write(IRQ_ENABLE, 32'h3);

    // presetn in mid-frame: the frame runs on, its done is dropped
    prefill();
    start_frame();
    for (int guard = 0; monitor.write_bursts < 2; guard++) begin
      if (guard > 20000)
        fail("no second write burst");
      clk_cycles(1);
    end
    pclk_cycles(1);
    rises = irq_rises;
    config_reset();
    reg_read_now(STATUS, status);
    if (status != 32'h1)
      fail($sformatf("STATUS is %h right after presetn in mid-frame, expected BUSY alone", status));
    reg_write_now(CTRL, 32'h1 << START);
    reg_read_now(STATUS, status);
    if (status != (32'h1 | 32'h1 << START_REFUSED))
      fail($sformatf("STATUS is %h after a START in a frame that outlived presetn", status));
    reg_write(STATUS, 32'h1 << START_REFUSED);
    expect_reset_values(1);
    wait_idle(status);
    if (status != 0)
      fail($sformatf("STATUS is %h at the end of a frame that outlived presetn", status));
    expect_quiet();
    if (irq_rises != rises)
      fail("irq rose for a frame that outlived presetn");
    if (monitor.pixels != info[4])
      fail($sformatf("a frame that outlived presetn wrote %0d pixels of %0d", monitor.pixels, info[4]));
    check_canvas(1);

    // Length of the capture handshake
    program_case();
    prefill();
    start_frame();
    capture_cycles = 0;
    reg_read_now(STATUS, status);
    while (status[CAPTURE_PENDING]) begin
      capture_cycles += 2;
      if (capture_cycles > 100)
        fail("CAPTURE_PENDING stays set");
      reg_read_now(STATUS, status);
    end
    wait_idle(status);
    check_done(status, 0, 2'b01);
    check_canvas(1);
    clear_flags();
    $display("%0t capture handshake ends within %0d pclk cycles", $realtime, capture_cycles + 2);

    // presetn in each pclk cycle of the capture handshake
    for (int offset = 0; offset <= int'(capture_cycles) + 3; offset++) begin
      program_case();
      prefill();
      start_frame();
      if (offset > 0)
        pclk_cycles(offset);
      rises = irq_rises;
      config_reset();
      reg_read_now(STATUS, status);
      if ((status & ~32'h1) != 0)
        fail($sformatf("STATUS is %h right after presetn in the capture", status));
      wait_idle(status);
      if (status != 0)
        fail($sformatf("STATUS is %h after presetn in the capture", status));
      expect_quiet();
      if (irq_rises != rises)
        fail("irq rose after presetn in the capture");
      if (memory_model.outstanding() != 0)
        fail("bursts remain outstanding after presetn in the capture");
      check_canvas(0);
    end

    program_case();
    reg_write(IRQ_ENABLE, 32'h3);
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_both
  // ------------------------------------------------------------------

  task automatic after_both_resets(input int unsigned rises);
    bit [31:0] status;
    int unsigned polls = 0;
    reg_read_now(STATUS, status);
    while (status[CORE_RESET] || status[BUSY]) begin
      polls++;
      if (polls > 50)
        fail($sformatf("STATUS stays %h after both resets", status));
      reg_read(STATUS, status);
    end
    if (status & ~(32'h1 << FRAME_RESET))
      fail($sformatf("STATUS is %h after both resets", status));
    reg_write(STATUS, STICKY);
    expect_quiet();
    if (irq_rises != rises)
      fail("irq rose around both resets");
    expect_reset_values(0);
    program_case();
    reg_write(IRQ_ENABLE, 32'h3);
    full_frame();
  endtask

  task automatic test_reset_both();
    longint unsigned frame_cycles;
    int unsigned rises;
    traffic("random");
    setup_case("small");
    full_frame();
    frame_cycles = monitor.last_response - start_cycle;

    // Together, from random points of a frame
    for (int round = 0; round < 3; round++) begin
      int unsigned delay = $urandom % (frame_cycles + 1);
      prefill();
      start_frame();
      clk_cycles(delay);
      $display("%0t both resets %0d cycles after START", $realtime, delay);
      rises = irq_rises;
      both_resets();
      after_both_resets(rises);
    end

    // Overlapping by three pclk cycles, in both orders
    for (int order = 0; order < 2; order++) begin
      realtime first_low;
      realtime second_low;
      prefill();
      start_frame();
      clk_cycles(frame_cycles / (3 + order));
      rises = irq_rises;
      first_low = $realtime;
      if (order == 0)
        rst_n = 0;
      else
        presetn = 0;
      pclk_cycles(3);
      second_low = $realtime;
      if (order == 0)
        presetn = 0;
      else
        rst_n = 0;
      #(first_low + RESET_NS - $realtime);
      if (order == 0)
        rst_n = 1;
      else
        presetn = 1;
      pclk_cycles(3);
      if ($realtime < second_low + RESET_NS)
        #(second_low + RESET_NS - $realtime);
      if (order == 0)
        presetn = 1;
      else
        rst_n = 1;
      frame_open = 0;
      shadow.delete();
      after_both_resets(rises);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: abort
  // ------------------------------------------------------------------

  task automatic finish_aborted_frame();
    bit [31:0]   status;
    int unsigned tiles;
    bit [31:0]   count;
    wait_idle(status);
    check_done(status, 32'h1 << ABORTED, 2'b01);
    tiles = check_prefix();
    reg_read(PIXEL_COUNT, count);
    if (count != monitor.pixels)
      fail($sformatf("PIXEL_COUNT is %0d after an abort, %0d pixels were written", count, monitor.pixels));
    $display("%0t aborted after %0d of %0d tiles", $realtime, tiles, tile_count);
    clear_flags();
    expect_quiet();
  endtask

  task automatic test_abort();
    bit [31:0] status;
    // Slow data beats keep the bursts open while the ABORT crosses
    traffic("random");
    memory_model.r_valid_percent = 12;
    memory_model.w_ready_percent = 12;
    setup_case("small");

    // Inside read bursts
    for (int burst = 1; burst <= 7; burst += 3) begin
      prefill();
      start_frame();
      for (int guard = 0; !(monitor.read_burst_starts >= burst && axi_rd_rvalid && !axi_rd_rlast); guard++) begin
        if (guard > 40000)
          fail("no read burst to abort in");
        clk_cycles(1);
      end
      reg_write(CTRL, 32'h1 << ABORT);
      finish_aborted_frame();
    end

    // Inside write bursts
    for (int burst = 1; burst <= 9; burst += 4) begin
      prefill();
      start_frame();
      for (int guard = 0; monitor.write_bursts < burst || !axi_wr_wvalid; guard++) begin
        if (guard > 40000)
          fail("no write burst to abort in");
        clk_cycles(1);
      end
      reg_write(CTRL, 32'h1 << ABORT);
      finish_aborted_frame();
    end

    // Right after START, in the capture and the first tile's planning
    for (int delay = 0; delay < 12; delay += 3) begin
      prefill();
      start_frame();
      if (delay == 0)
        reg_write_now(CTRL, 32'h1 << ABORT);
      else begin
        pclk_cycles(delay);
        reg_write(CTRL, 32'h1 << ABORT);
      end
      finish_aborted_frame();
    end

    // While idle
    traffic("random");
    pclk_cycles(5);
    reg_write(CTRL, 32'h1 << ABORT);
    expect_quiet(40);
    reg_read(STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS is %h after an ABORT while idle", status));
    full_frame();

    // At the natural end of a frame
    for (int offset = 0; offset < 60; offset += 12) begin
      bit [31:0] count;
      prefill();
      start_frame();
      for (int guard = 0; monitor.pixels < info[4]; guard++) begin
        if (guard > 40000)
          fail("the frame did not write all its pixels");
        clk_cycles(1);
      end
      clk_cycles(offset);
      reg_write(CTRL, 32'h1 << ABORT);
      wait_idle(status);
      if (status & ~(32'h1 << ABORTED))
        fail($sformatf("STATUS is %h after an ABORT at the end of a frame", status));
      check_done(status, status & (32'h1 << ABORTED), 2'b01);
      check_counts();
      check_canvas(1);
      clear_flags();
      expect_quiet();
      full_frame();
    end
  endtask

  // ------------------------------------------------------------------
  // Run: status
  // ------------------------------------------------------------------

  task automatic test_status();
    bit [31:0] status;
    bit [31:0] data;
    traffic("plain");

    // Reset values, writable bits and read-only registers
    expect_reset_values(0);
    for (bit [11:0] address = IRQ_ENABLE; address < 12'h300; address += 4)
      if (writable(address) != 0) begin
        reg_write(address, 32'hFFFF_FFFF);
        expect_register(address, writable(address));
      end
    reg_write(CLAMP_COUNT, 32'hFFFF_FFFF);
    reg_write(PIXEL_COUNT, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h0);
    expect_register(CLAMP_COUNT, 32'h0);
    expect_register(PIXEL_COUNT, 32'h0);
    for (bit [11:0] address = IRQ_ENABLE; address < 12'h300; address += 4)
      if (writable(address) != 0) begin
        reg_write(address, 32'h0);
        expect_register(address, 32'h0);
      end

    // Byte strobes
    reg_write(view_register(2, BACKGROUND), 32'h1122_3344);
    reg_write(view_register(2, BACKGROUND), 32'hAABB_CCDD, 4'b0101);
    expect_register(view_register(2, BACKGROUND), 32'h11BB_33DD);
    reg_write(view_register(2, BACKGROUND), 32'h5566_7788, 4'b1000);
    expect_register(view_register(2, BACKGROUND), 32'h55BB_33DD);
    reg_write(CANVAS_STRIDE, 32'h000A_BCE0, 4'b0010);
    expect_register(CANVAS_STRIDE, 32'h0000_BC00);
    reg_write(view_register(2, BACKGROUND), 32'h0);
    reg_write(CANVAS_STRIDE, 32'h0);

    // Unmapped addresses: PSLVERR, reads of 0, no change. Every word of the
    // 4 KiB map that holds no register is written with ones and read back,
    // so a decode that takes in any unmapped word is seen.
    for (int word = 0; word < 1024; word++)
      if (!mapped(12'(word * 4))) begin
        reg_write(12'(word * 4), 32'hFFFF_FFFF);
        expect_register(12'(word * 4), 32'h0);
      end
    expect_reset_values(0);

    // A START without the strobe of its byte is no START
    frame_open = 0;
    reg_write(CTRL, 32'h1 << START, 4'b1110);
    expect_quiet(20);

    // START, then STATUS and a second START at once
    load_case("small");
    load_source();
    arm_frame();
    program_case();
    prefill();
    start_frame();
    reg_read_now(STATUS, status);
    expect_status(status, BUSY, 1, "right after START");
    reg_write_now(CTRL, 32'h1 << START);
    reg_read_now(STATUS, status);
    expect_status(status, START_REFUSED, 1, "after a START while BUSY");
    expect_status(status, BUSY, 1, "after a refused START");
    wait_idle(status);
    check_done(status, 32'h1 << START_REFUSED, 2'b01);
    check_counts();
    check_canvas(1);

    // Interrupt level, enables and W1C
    expect_irq(0);
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(0);
    reg_write(IRQ_ENABLE, 32'h1);
    expect_irq(1);
    reg_write(IRQ_ENABLE, 32'h0);
    expect_irq(0);
    reg_write(IRQ_ENABLE, 32'h3);
    expect_irq(1);
    reg_write(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h1);
    expect_irq(1);
    reg_write(IRQ_STATUS, 32'h1, 4'b1110);
    expect_register(IRQ_STATUS, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    expect_register(IRQ_STATUS, 32'h0);
    expect_irq(0);
    reg_write(STATUS, 32'h1 << START_REFUSED, 4'b1101);
    expect_register(STATUS, 32'h1 << START_REFUSED);
    reg_write(STATUS, 32'h1 << START_REFUSED);
    expect_register(STATUS, 32'h0);

    // Descriptor writes during the capture wait and land after it
    prefill();
    start_frame();
    reg_write_now(view_register(0, H02), shadow_of(view_register(0, H02)) + 32'h0004_0000);
    if (apb.last_waits == 0)
      fail("a descriptor write right after START did not wait for the capture");
    reg_write_now(CANVAS_BASE_LO, shadow_of(CANVAS_BASE_LO) + 32'h0000_1000);
    reg_write_now(view_register(0, BACKGROUND), ~shadow_of(view_register(0, BACKGROUND)));
    wait_idle(status);
    check_done(status, 0, 2'b01);
    check_counts();
    check_canvas(1);
    foreach (shadow[address])
      expect_register(address, shadow[address]);
    clear_flags();

    // Every view disabled: one done, no traffic, counts of 0
    for (int view = 0; view < 4; view++) begin
      reg_write(view_register(view, VIEW_CTRL), 32'h0);
      buffer_enable[view] = 0;
    end
    expected.delete();
    start_frame();
    wait_idle(status);
    check_done(status, 0, 2'b01);
    expect_register(PIXEL_COUNT, 32'h0);
    expect_register(CLAMP_COUNT, 32'h0);
    if (monitor.read_bursts != 0 || monitor.write_bursts != 0)
      fail($sformatf("a frame with no view enabled made %0d read and %0d write bursts",
                     monitor.read_bursts, monitor.write_bursts));
    clear_flags();
    expect_quiet();

    // A frame from restored descriptors
    arm_frame();
    program_case();
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Run: errors
  // ------------------------------------------------------------------

  task automatic error_frame();
    bit [31:0] status;
    prefill();
    start_frame();
    wait_idle(status);
    check_done(status, 32'h1 << AXI_ERROR, 2'b11);
    expect_register(PIXEL_COUNT, info[4]);
    if (written.num() != info[2])
      fail($sformatf("a frame with an error response wrote %0d of %0d pixels", written.num(), info[2]));
    clear_flags();
    expect_register(STATUS, 32'h0);
    expect_quiet();
  endtask

  task automatic test_errors();
    traffic("random");
    setup_case("errors");

    memory_model.read_error_burst = 1;
    error_frame();
    memory_model.read_error_burst = -1;
    memory_model.write_error_burst = 2;
    error_frame();
    memory_model.write_error_burst = -1;

    traffic("heavy");
    full_frame();
  endtask

  // ------------------------------------------------------------------
  // Runs: values outside the programming rules
  // ------------------------------------------------------------------

  localparam bit [39:0]   FREE_SOURCE        = 40'h00_0004_0000;
  localparam bit [39:0]   FREE_CANVAS        = 40'h00_0010_0000;
  localparam bit [39:0]   FREE_CANVAS_STRIDE = 40'd1024;

  // Map steps, Q.16
  localparam bit [31:0]   FIFTH              = 32'h0000_3333;
  localparam bit [31:0]   HALF               = 32'h0000_8000;

  // Frame bound
  // Every frame here needs one window and at most 2048 pixels of one probe, in at most 128 write
  // bursts. Taken one at a time under plain traffic, that is 32 x 25 fill cycles, 2048 probe
  // cycles and 128 x 24 write cycles, under 6000 clk cycles (5.7 us), so 10 us leave a margin.
  localparam int unsigned FREE_FRAME_PCLK    = 1000;

  // Programs VIEW0 alone at the canvas origin, with an affine map of one step per pixel along
  // both axes. Any canvas pixel of the view may be written, with any value.
  task automatic program_free_view(input string name, input bit [31:0] control,
                                   input int unsigned width, input int unsigned height,
                                   input int unsigned source_width, input int unsigned source_height,
                                   input int unsigned source_stride,
                                   input bit [31:0] step, input bit [31:0] first_u, input bit [31:0] first_v);
    case_name     = name;
    canvas_base   = FREE_CANVAS;
    canvas_stride = FREE_CANVAS_STRIDE;
    reg_write(CANVAS_BASE_LO, canvas_base[31:0]);
    reg_write(CANVAS_BASE_HI, {24'b0, canvas_base[39:32]});
    reg_write(CANVAS_STRIDE, canvas_stride[31:0]);
    reg_write(IRQ_ENABLE, 32'h1 << DONE);

    reg_write(view_register(0, VIEW_CTRL), control);
    reg_write(view_register(0, OUT_ORIGIN), 32'h0);
    reg_write(view_register(0, OUT_SIZE), {3'b0, 13'(height), 3'b0, 13'(width)});
    reg_write(view_register(0, SRC_BASE_LO), FREE_SOURCE[31:0]);
    reg_write(view_register(0, SRC_BASE_HI), {24'b0, FREE_SOURCE[39:32]});
    reg_write(view_register(0, SRC_STRIDE), 32'(source_stride));
    reg_write(view_register(0, SRC_SIZE), {3'b0, 13'(source_height), 3'b0, 13'(source_width)});
    reg_write(view_register(0, W_MIN), 32'h8000_0000);
    reg_write(view_register(0, H00), step);
    reg_write(view_register(0, H01), 32'h0);
    reg_write(view_register(0, H02), first_u);
    reg_write(view_register(0, H10), 32'h0);
    reg_write(view_register(0, H11), step);
    reg_write(view_register(0, H12), first_v);
    reg_write(view_register(0, H20), 32'h0);
    reg_write(view_register(0, H21), 32'h0);
    reg_write(view_register(0, H22), 32'h4000_0000);

    expected.delete();
    for (int unsigned y = 0; y < height; y++)
      for (int unsigned x = 0; x < width; x++)
        expected[38'((canvas_base + 40'(y) * canvas_stride + 40'(4 * x)) >> 2)] = 32'h0;
    for (int view = 0; view < 4; view++)
      buffer_enable[view] = view == 0;
    buffer_first[0]  = FREE_SOURCE;
    buffer_last[0]   = FREE_SOURCE + 40'(source_height) * 40'(source_stride) - 1;
    buffer_stride[0] = 40'(source_stride);
    buffer_width[0]  = source_width;
  endtask

  // One done within the bound, its interrupt, and no second done
  task automatic free_frame();
    bit [31:0]   status;
    int unsigned rises = irq_rises;
    start_frame();
    wait_idle(status, FREE_FRAME_PCLK);
    check_done(status, 0, 2'b01);
    if (irq_rises != rises + 1)
      fail($sformatf("frame of case %s raised irq %0d times", case_name, irq_rises - rises));
    $display("%0t frame %s: %0d read bursts, %0d write bursts, %0d pixels in %0d cycles", $realtime, case_name,
             monitor.read_bursts, monitor.write_bursts, monitor.pixels, monitor.last_response - start_cycle);
    clear_flags();
    expect_quiet();
  endtask

  // TW x TH of 2048 with both in range, then TW of 64 and 128
  task automatic test_tile_wide();
    traffic("plain");
    program_free_view("tile_wide 32 x 64", 32'h651, 32, 64, 64, 64, 256, FIFTH, 32'h000A_8000, 32'h000A_8000);
    free_frame();
    program_free_view("tile_wide 64 x 1", 32'h061, 64, 1, 64, 64, 256, FIFTH, 32'h000A_8000, 32'h000A_8000);
    free_frame();
    program_free_view("tile_wide 128 x 1", 32'h071, 128, 1, 64, 64, 256, FIFTH, 32'h000A_8000, 32'h000A_8000);
    free_frame();
  endtask

  // TH of 128
  task automatic test_tile_tall();
    traffic("plain");
    program_free_view("tile_tall 1 x 128", 32'h701, 1, 128, 64, 64, 256, FIFTH, 32'h000A_8000, 32'h000A_8000);
    free_frame();
  endtask

  // Odd source width, with the window at the right edge
  task automatic test_odd_width();
    traffic("plain");
    program_free_view("odd_width 63 x 64", 32'h331, 8, 8, 63, 64, 256, HALF, 32'd60 << 16, 32'd20 << 16);
    free_frame();
  endtask

  // Source lower than the window
  task automatic test_short_source();
    traffic("plain");
    program_free_view("short_source 64 x 20", 32'h331, 8, 8, 64, 20, 256, HALF, 32'd32 << 16, 32'd17 << 16);
    free_frame();
  endtask

  // Source narrower than the window, then a stride below four times the width. The second
  // footprint starts at column 40, so that its window holds texels beyond the last row's end.
  task automatic test_narrow_source();
    traffic("plain");
    program_free_view("narrow_source 20 x 64", 32'h331, 8, 8, 20, 64, 96, HALF, 32'd10 << 16, 32'd61 << 16);
    free_frame();
    program_free_view("narrow_source 64 x 64", 32'h331, 8, 8, 64, 64, 128, HALF, 32'd40 << 16, 32'd61 << 16);
    free_frame();
  endtask

  // Every frame outside the programming rules, one after another
  task automatic test_outside();
    test_tile_wide();
    test_tile_tall();
    test_odd_width();
    test_short_source();
    test_narrow_source();
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Watchdog, in microseconds of simulated time
  int unsigned limit_us = 1000;
  bit          running = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);
    if (!(test inside {"workload", "mixed", "edges", "reuse", "reset_core", "reset_cfg", "reset_both",
                       "abort", "status", "errors", "far", "outside"}))
      fail($sformatf("unknown test %s", test));

    fork
      begin
        #(real'(limit_us) * 1000.0);
        fail($sformatf("watchdog: test %s still runs after %0d us", test, limit_us));
      end
    join_none

    #(RESET_NS + 3.0 * PCLK_NS);
    @(negedge pclk);
    rst_n   = 1;
    presetn = 1;
    pclk_cycles(8);
    running = 1;
  end

  task automatic verdict();
    pclk_cycles(4);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // Each run is a process of its own, which keeps the simulator's compile short.
  initial begin wait (running); if (test == "workload")      begin test_workload();      verdict(); end end
  initial begin wait (running); if (test == "mixed")         begin test_mixed();         verdict(); end end
  initial begin wait (running); if (test == "edges")         begin test_edges();         verdict(); end end
  initial begin wait (running); if (test == "reuse")         begin test_reuse();         verdict(); end end
  initial begin wait (running); if (test == "reset_core")    begin test_reset_core();    verdict(); end end
  initial begin wait (running); if (test == "reset_cfg")     begin test_reset_cfg();     verdict(); end end
  initial begin wait (running); if (test == "reset_both")    begin test_reset_both();    verdict(); end end
  initial begin wait (running); if (test == "abort")         begin test_abort();         verdict(); end end
  initial begin wait (running); if (test == "status")        begin test_status();        verdict(); end end
  initial begin wait (running); if (test == "errors")        begin test_errors();        verdict(); end end
  initial begin wait (running); if (test == "far")           begin test_far();           verdict(); end end
  initial begin wait (running); if (test == "outside")       begin test_outside();       verdict(); end end

endmodule
