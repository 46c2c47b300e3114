// ------------------------------------------------------------------
// reorder_buffer.sv
// Restores raster order of lane results
// ------------------------------------------------------------------

module reorder_buffer
  import warp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [LANES-1:0]         wr_valid,
  input  lane_result_t [LANES-1:0] wr,
  output logic                     out_valid,
  output logic [31:0]              out_rgba,
  input  logic                     out_ready,
  output logic                     release_slot,
  output logic                     empty
);

endmodule
