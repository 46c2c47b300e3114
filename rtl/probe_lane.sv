// ------------------------------------------------------------------
// probe_lane.sv
// Bilinear probe pipeline with its four texel banks
// ------------------------------------------------------------------

module probe_lane
  import warp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         job_valid,
  input  lane_job_t    job,
  output logic         job_ready,
  output logic         bank_idle,
  input  fill_write_t  fill,
  output logic         result_valid,
  output lane_result_t result,
  output logic         clamp,
  output logic         idle
);

endmodule
