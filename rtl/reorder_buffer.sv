// ------------------------------------------------------------------
// reorder_buffer.sv
// Restores raster order of lane results
// ------------------------------------------------------------------

module reorder_buffer
  import warp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [LANES-1:0]         wr_valid,
  input  lane_result_t [LANES-1:0] wr,
  output logic                     out_valid,
  output logic [31:0]              out_rgba,
  input  logic                     out_ready,
  output logic                     release_slot,
  output logic                     empty
);

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [ROB_SIZE-1:0]        entry_valid;
  logic [ROB_SIZE-1:0][31:0]  entry_rgba;
  logic [TAG_W-1:0]           head;
  logic                       advance;

  // Tags are unique among outstanding pixels, so at most one lane hits
  // a slot and a write never meets the read of the same slot.
  for (genvar slot = 0; slot < ROB_SIZE; slot++) begin : g_slot
    logic        write;
    logic [31:0] write_rgba;

    always_comb begin
      write = 1'b0;
      write_rgba = wr[0].rgba;
      for (int lane = 0; lane < LANES; lane++) begin
        if (wr_valid[lane] && wr[lane].tag == TAG_W'(slot)) begin
          write = 1'b1;
          write_rgba = wr[lane].rgba;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[slot] <= 1'b0;
      end else if (write) begin
        entry_valid[slot] <= 1'b1;
      end else if (advance && head == TAG_W'(slot)) begin
        entry_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entry_rgba[slot] <= write_rgba;
      end
    end
  end

  // ----------------------------------------------------------------
  // In-order read
  // ----------------------------------------------------------------

  // The output is a register, so the head entry moves into it whenever
  // it is empty or being taken, and one pixel leaves every cycle.
  assign advance = entry_valid[head] && (!out_valid || out_ready);
  assign release_slot = out_valid && out_ready;
  assign empty = !out_valid && !(|entry_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (advance) begin
      head <= head + TAG_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_rgba <= entry_rgba[head];
    end
  end

endmodule
