// ------------------------------------------------------------------
// output_packer.sv
// Packs pixels into the two output ping-pong buffers
// ------------------------------------------------------------------

module output_packer
  import warp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          desc_valid,
  input  tile_desc_t    desc,
  output logic          desc_ready,
  input  logic          pix_valid,
  input  logic [31:0]   pix,
  output logic          pix_ready,
  output logic          tile_valid,
  output tile_desc_t    tile,
  output logic          tile_buffer,
  input  logic          tile_ready,
  input  logic          buffer_release,
  input  logic          rd_en,
  input  logic          rd_buffer,
  input  logic [5:0]    rd_addr,
  output logic [255:0]  rd_data,
  output logic          idle
);

endmodule
