// ------------------------------------------------------------------
// axi_rd_manager.sv
// AXI4 read manager for window fills
// ------------------------------------------------------------------

module axi_rd_manager (
  input  logic          clk,
  input  logic          rst,
  input  logic          req_valid,
  input  logic [39:0]   req_addr,
  input  logic [7:0]    req_len,
  output logic          req_ready,
  output logic          beat_valid,
  output logic [255:0]  beat_data,
  output logic          beat_last,
  input  logic          beat_ready,
  output logic          error,
  output logic          idle,
  output logic          axi_rd_arvalid,
  input  logic          axi_rd_arready,
  output logic [39:0]   axi_rd_araddr,
  output logic [7:0]    axi_rd_arlen,
  input  logic          axi_rd_rvalid,
  output logic          axi_rd_rready,
  input  logic [255:0]  axi_rd_rdata,
  input  logic [1:0]    axi_rd_rresp,
  input  logic          axi_rd_rlast
);

endmodule
