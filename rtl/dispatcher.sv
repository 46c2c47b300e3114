// ------------------------------------------------------------------
// dispatcher.sv
// Pixel queue, fill barrier and dispatch to probe lanes
// ------------------------------------------------------------------

module dispatcher
  import warp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  fp_out_t               in_pixel,
  output logic [1:0]            credits,
  input  logic                  tile_params_valid,
  input  tile_params_t          tile_params,
  output logic                  tile_params_ready,
  output logic [LANES-1:0]      job_valid,
  output lane_job_t [LANES-1:0] jobs,
  input  logic [LANES-1:0]      job_ready,
  input  logic [LANES-1:0]      bank_idle,
  output logic                  fill_grant,
  input  logic                  fill_done,
  input  logic                  rob_release,
  output logic                  idle
);

endmodule
