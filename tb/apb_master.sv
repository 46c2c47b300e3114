// ------------------------------------------------------------------
// apb_master.sv
// APB4 manager tasks and subordinate checks
// ------------------------------------------------------------------

module apb_master
  import warp_bench_pkg::*;
(
  input  logic          pclk,
  input  logic          presetn,
  output logic          psel,
  output logic          penable,
  output logic          pwrite,
  output logic [11:0]   paddr,
  output logic [31:0]   pwdata,
  output logic [3:0]    pstrb,
  input  logic [31:0]   prdata,
  input  logic          pready,
  input  logic          pslverr
);

  // Longest wait for PREADY, in pclk cycles
  localparam int unsigned PATIENCE = 256;

  // PREADY is judged once presetn has been low this many cycles
  localparam int unsigned SETTLE = 6;

  int unsigned last_waits = 0;
  int unsigned reset_cycles = 0;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
  end

  // ------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------

  // Inputs change away from the rising edge, and PREADY is sampled on the falling edge
  // before it. Verilator lets an assignment made on a rising edge reach flops on that edge.
  task automatic access_now(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [31:0] read_data, output bit error);
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : '0;
    pstrb   = write ? strobe : '0;
    @(posedge pclk);

    @(negedge pclk);
    penable    = 1;
    last_waits = 0;
    while (!pready) begin
      @(negedge pclk);
      last_waits++;
      if (last_waits > PATIENCE)
        fail($sformatf("APB transfer to %h waits for PREADY over %0d cycles", address, PATIENCE));
    end
    read_data = prdata;
    error     = pslverr;

    @(posedge pclk);
    #1;
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    pstrb   = '0;
  endtask

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                        output bit [31:0] read_data, output bit error);
    @(negedge pclk);
    access_now(write, address, data, strobe, read_data, error);
  endtask

  // ------------------------------------------------------------------
  // Subordinate checks
  // ------------------------------------------------------------------

  always @(posedge pclk) begin
    if (!presetn) begin
      if (reset_cycles < SETTLE)
        reset_cycles++;
      else if (pready)
        fail("PREADY is high during presetn");
    end else begin
      reset_cycles = 0;
    end
  end

endmodule
