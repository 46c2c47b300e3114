// ------------------------------------------------------------------
// scan_shift_tb.v
// Random bits shifted through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 12;

  // One tester clock drives both clocks while shifting, at 10 ns
  reg                tester_clock = 1'b0;
  reg  [CHAINS-1:0]  scan_in      = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  warp_engine dut (
    .clk      (tester_clock),
    .pclk     (tester_clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  integer cycles;
  integer burst;
  integer seed;
  integer cycle;

  // A burst of random bits, then zeros. The zeros leave each chain
  // standing still once the burst has passed, which keeps the netlist
  // quiet and the simulation short.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("burst=%d", burst)) begin
      $display("SHIFT ERROR +cycles and +burst are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Each line holds the bits applied before a rising edge and scan_out
    // as seen after it, chain 0 rightmost.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #2 scan_in = cycle < burst ? $random(seed) : {CHAINS{1'b0}};
      #3 tester_clock = 1'b1;
      #4 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 tester_clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
