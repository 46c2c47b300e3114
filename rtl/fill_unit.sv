// ------------------------------------------------------------------
// fill_unit.sv
// Window fills from source rows onto the bank fill bus
// ------------------------------------------------------------------

module fill_unit
  import warp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,
  input  logic          cmd_valid,
  input  fill_cmd_t     cmd,
  output logic          cmd_ready,
  input  logic          fill_grant,
  output logic          fill_done,
  output fill_write_t   fill,
  output logic          rd_req_valid,
  output logic [39:0]   rd_req_addr,
  output logic [7:0]    rd_req_len,
  input  logic          rd_req_ready,
  input  logic          rd_beat_valid,
  input  logic [255:0]  rd_beat_data,
  input  logic          rd_beat_last,
  output logic          rd_beat_ready,
  output logic          idle
);

endmodule
