// ------------------------------------------------------------------
// tile_walker.sv
// Frame and tile sequencing, window placement and fill commands
// ------------------------------------------------------------------

module tile_walker
  import warp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  view_desc_t [VIEWS-1:0] views,
  input  logic                  frame_start,
  input  logic                  abort,
  output logic                  fp_valid,
  output fp_req_t               fp_req,
  input  logic                  point_valid,
  input  fp_out_t               point,
  input  logic [1:0]            credits,
  output logic                  tile_params_valid,
  output tile_params_t          tile_params,
  input  logic                  tile_params_ready,
  output logic                  tile_desc_valid,
  output tile_desc_t            tile_desc,
  input  logic                  tile_desc_ready,
  output logic                  fill_cmd_valid,
  output fill_cmd_t             fill_cmd,
  input  logic                  fill_cmd_ready,
  output logic                  fill_flush,
  input  logic                  pixel_path_idle,
  input  logic                  fill_idle,
  output logic                  frame_done,
  output logic                  busy
);

endmodule
