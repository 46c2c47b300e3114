// ------------------------------------------------------------------
// footprint_unit.sv
// Per-pixel projective map, Jacobian and probe count
// ------------------------------------------------------------------

module footprint_unit
  import warp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  view_desc_t [VIEWS-1:0] views,
  input  logic                  req_valid,
  input  fp_req_t               req,
  output logic                  out_valid,
  output fp_out_t               out,
  output logic                  busy
);

endmodule
