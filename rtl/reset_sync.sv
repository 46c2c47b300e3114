// ------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous low in, synchronous high out
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic meta;
  logic settled;

  // The raw pin reaches only the first stage, and the chain has no
  // reset of its own, so the clock must run while the pin is low.
  always_ff @(posedge clk) begin
    meta    <= !rst_n_in;
    settled <= meta;
    rst_out <= settled;
  end

endmodule
