// ------------------------------------------------------------------
// xcheck_tb.v
// Four-state reset check of the control outputs
// ------------------------------------------------------------------

`timescale 1ps/1ps

module xcheck_tb;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  localparam integer CLK_HALF_PS  = 472;
  localparam integer PCLK_HALF_PS = 5000;
  localparam integer RESET_PS     = 8 * 2 * PCLK_HALF_PS;
  localparam integer SETTLE_PS    = 40 * 2 * PCLK_HALF_PS;

  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #CLK_HALF_PS  clk  = !clk;
  always #PCLK_HALF_PS pclk = !pclk;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire         axi_rd_arvalid;
  wire [39:0]  axi_rd_araddr;
  wire [7:0]   axi_rd_arlen;
  wire         axi_rd_rready;
  wire         axi_wr_awvalid;
  wire [39:0]  axi_wr_awaddr;
  wire [7:0]   axi_wr_awlen;
  wire         axi_wr_wvalid;
  wire [255:0] axi_wr_wdata;
  wire [31:0]  axi_wr_wstrb;
  wire         axi_wr_wlast;
  wire         axi_wr_bready;
  wire [11:0]  scan_out;

  // Every input is held at a known idle value
  warp_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (1'b0),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_rvalid  (1'b0),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rdata   (256'd0),
    .axi_rd_rresp   (2'd0),
    .axi_rd_rlast   (1'b0),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (1'b0),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (1'b0),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (1'b0),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bresp   (2'd0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  localparam integer OUTPUTS = 10;

  reg [OUTPUTS-1:0] reported;
  integer           failures;

  function [8*16-1:0] output_name(input integer index);
    case (index)
      0:       output_name = "irq";
      1:       output_name = "apb_pready";
      2:       output_name = "apb_pslverr";
      3:       output_name = "axi_rd_arvalid";
      4:       output_name = "axi_rd_rready";
      5:       output_name = "axi_wr_awvalid";
      6:       output_name = "axi_wr_wvalid";
      7:       output_name = "axi_wr_wlast";
      8:       output_name = "axi_wr_bready";
      default: output_name = "scan_out";
    endcase
  endfunction

  // Reduction XOR turns any x or z bit into x
  function output_unknown(input integer index);
    case (index)
      0:       output_unknown = (^irq === 1'bx);
      1:       output_unknown = (^apb_pready === 1'bx);
      2:       output_unknown = (^apb_pslverr === 1'bx);
      3:       output_unknown = (^axi_rd_arvalid === 1'bx);
      4:       output_unknown = (^axi_rd_rready === 1'bx);
      5:       output_unknown = (^axi_wr_awvalid === 1'bx);
      6:       output_unknown = (^axi_wr_wvalid === 1'bx);
      7:       output_unknown = (^axi_wr_wlast === 1'bx);
      8:       output_unknown = (^axi_wr_bready === 1'bx);
      default: output_unknown = (^scan_out === 1'bx);
    endcase
  endfunction

  // Ready and valid outputs must also be low while their domain is in reset
  function output_high_in_reset(input integer index);
    case (index)
      1:       output_high_in_reset = (apb_pready === 1'b1);
      3:       output_high_in_reset = (axi_rd_arvalid === 1'b1);
      4:       output_high_in_reset = (axi_rd_rready === 1'b1);
      5:       output_high_in_reset = (axi_wr_awvalid === 1'b1);
      6:       output_high_in_reset = (axi_wr_wvalid === 1'b1);
      8:       output_high_in_reset = (axi_wr_bready === 1'b1);
      default: output_high_in_reset = 1'b0;
    endcase
  endfunction

  task check_outputs(input in_reset);
    integer index;
    begin
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (!reported[index] && output_unknown(index)) begin
          $display("XCHECK unknown %0s at %0t ps%0s", output_name(index), $time, in_reset ? " (end of reset)" : "");
          reported[index] = 1'b1;
          failures = failures + 1;
        end
        else if (!reported[index] && in_reset && output_high_in_reset(index)) begin
          $display("XCHECK high in reset %0s at %0t ps", output_name(index), $time);
          reported[index] = 1'b1;
          failures = failures + 1;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    reported = {OUTPUTS{1'b0}};
    failures = 0;

    // Both resets low from power-up for their minimum length
    #(RESET_PS - 1);
    check_outputs(1'b1);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Sampled between clock edges until the domains have settled and idled
    repeat (SETTLE_PS / (2 * CLK_HALF_PS)) begin
      @(negedge clk);
      check_outputs(1'b0);
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL (%0d outputs)", failures);
    end
    $finish;
  end

endmodule
