// ------------------------------------------------------------------
// axi_wr_manager.sv
// AXI4 write bursts from the output buffers
// ------------------------------------------------------------------

module axi_wr_manager
  import warp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  canvas_desc_t  canvas,
  input  logic          tile_valid,
  input  tile_desc_t    tile,
  input  logic          tile_buffer,
  output logic          tile_ready,
  output logic          buffer_release,
  output logic          rd_en,
  output logic          rd_buffer,
  output logic [5:0]    rd_addr,
  input  logic [255:0]  rd_data,
  output logic [3:0]    pixels_written,
  output logic          error,
  output logic          idle,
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
  input  logic [1:0]    axi_wr_bresp
);

endmodule
