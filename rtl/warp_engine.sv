// ------------------------------------------------------------------
// warp_engine.sv
// Anisotropic projective warp engine, top level
// ------------------------------------------------------------------

module warp_engine
  import warp_pkg::*;
#(
  parameter int LANES = 2
) (
  // Core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // Configuration
  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // Texture read
  output logic          axi_rd_arvalid,
  input  logic          axi_rd_arready,
  output logic [39:0]   axi_rd_araddr,
  output logic [7:0]    axi_rd_arlen,
  input  logic          axi_rd_rvalid,
  output logic          axi_rd_rready,
  input  logic [255:0]  axi_rd_rdata,
  input  logic [1:0]    axi_rd_rresp,
  input  logic          axi_rd_rlast,

  // Output write
  output logic          axi_wr_awvalid,
  input  logic          axi_wr_awready,
  output logic [39:0]   axi_wr_awaddr,
  output logic [7:0]    axi_wr_awlen,
  output logic          axi_wr_wvalid,
  input  logic          axi_wr_wready,
  output logic [255:0]  axi_wr_wdata,
  output logic [31:0]   axi_wr_wstrb,
  output logic          axi_wr_wlast,
  input  logic          axi_wr_bvalid,
  output logic          axi_wr_bready,
  input  logic [1:0]    axi_wr_bresp,

  // Scan
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

endmodule
