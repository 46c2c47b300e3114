// ------------------------------------------------------------------
// sync_2ff.sv
// Two-flop synchronizer for one bit
// ------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so the chain holds nothing but the two stages
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
