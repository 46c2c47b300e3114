// ------------------------------------------------------------------
// icg_model.v
// Pessimistic model of the kit clock gate ICGx4
// ------------------------------------------------------------------

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  // The gate starts closed and opens only on an enable known to be 1,
  // so a flop behind it sees no edge that the design did not ask for.
  initial open_latch = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open_latch = (ENA === 1'b1) || (SE === 1'b1);
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
