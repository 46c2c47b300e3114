// ------------------------------------------------------------------
// sram_64x256.sv
// Single-port output buffer, 64 words of 256 bits
// ------------------------------------------------------------------

module sram_64x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  fakeram7_64x256 ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
