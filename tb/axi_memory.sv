// ------------------------------------------------------------------
// axi_memory.sv
// AXI4 memory model with back-pressure and error responses
// ------------------------------------------------------------------

module axi_memory
  import warp_bench_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Texture read
  input  logic          arvalid,
  output logic          arready,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  output logic          rvalid,
  input  logic          rready,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,

  // Output write
  input  logic          awvalid,
  output logic          awready,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic          wvalid,
  output logic          wready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [1:0]    bresp
);

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  // Percentages of cycles in which a READY or VALID of the model may be high
  int unsigned ar_ready_percent  = 100;
  int unsigned r_valid_percent   = 100;
  int unsigned aw_ready_percent  = 100;
  int unsigned w_ready_percent   = 100;
  int unsigned b_valid_percent   = 100;

  // Cycles from AR to the first beat, and from the last W beat to B
  int unsigned read_latency_min  = 20;
  int unsigned read_latency_max  = 20;
  int unsigned write_latency_min = 20;
  int unsigned write_latency_max = 20;

  // Burst numbers, counted from clear_counts(), that answer SLVERR
  int read_error_burst  = -1;
  int write_error_burst = -1;

  // ------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------

  longint unsigned cycle = 0;

  int unsigned read_bursts_accepted  = 0;
  int unsigned read_bursts_completed = 0;
  int unsigned write_bursts_accepted = 0;
  int unsigned write_bursts_answered = 0;

  function automatic void clear_counts();
    read_bursts_accepted  = 0;
    read_bursts_completed = 0;
    write_bursts_accepted = 0;
    write_bursts_answered = 0;
  endfunction

  function automatic int unsigned outstanding();
    return (read_bursts_accepted - read_bursts_completed) + (write_bursts_accepted - write_bursts_answered)
           + data_queue.size();
  endfunction

  function automatic bit chance(int unsigned percent);
    if (percent >= 100)
      return 1;
    return ($urandom % 100) < percent;
  endfunction

  function automatic int unsigned latency(int unsigned minimum, int unsigned maximum);
    if (maximum <= minimum)
      return minimum;
    return minimum + $urandom % (maximum - minimum + 1);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Read channels
  // ------------------------------------------------------------------

  typedef struct packed {
    bit [39:0] address;
    bit [7:0]  length;
    bit [63:0] due;
    bit        error;
  } read_burst_t;

  read_burst_t read_queue [$];
  int unsigned read_beat = 0;

  function automatic bit [255:0] beat_data(bit [39:0] address);
    bit [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = read_word(address[39:2] + 38'(word));
    return data;
  endfunction

  initial begin
    arready = 0;
    rvalid  = 0;
    rdata   = '0;
    rresp   = OKAY;
    rlast   = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_queue.delete();
      read_beat = 0;
      arready <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else begin
      if (arvalid && arready) begin
        read_queue.push_back('{address: araddr, length: arlen,
                               due: cycle + 64'(latency(read_latency_min, read_latency_max)),
                               error: read_error_burst == int'(read_bursts_accepted)});
        read_bursts_accepted++;
      end

      if (rvalid && rready) begin
        if (read_beat == read_queue[0].length) begin
          void'(read_queue.pop_front());
          read_beat = 0;
          read_bursts_completed++;
        end else begin
          read_beat++;
        end
      end

      arready <= chance(ar_ready_percent);

      if (rvalid && !rready) begin
        rvalid <= 1;
      end else if (read_queue.size() != 0 && read_queue[0].due <= cycle && chance(r_valid_percent)) begin
        rvalid <= 1;
        rdata  <= beat_data(read_queue[0].address + 40'(32 * read_beat));
        rresp  <= read_queue[0].error ? SLVERR : OKAY;
        rlast  <= read_beat == read_queue[0].length;
      end else begin
        rvalid <= 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write channels
  // ------------------------------------------------------------------

  typedef struct packed {
    bit [39:0] address;
    bit [7:0]  length;
  } write_burst_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0]  strobe;
  } write_beat_t;

  typedef struct packed {
    bit [63:0] due;
    bit        error;
  } response_t;

  write_burst_t address_queue [$];
  write_beat_t  data_queue [$];
  response_t    response_queue [$];
  int unsigned  write_beat = 0;

  initial begin
    awready = 0;
    wready  = 0;
    bvalid  = 0;
    bresp   = OKAY;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      write_beat = 0;
      awready <= 0;
      wready  <= 0;
      bvalid  <= 0;
    end else begin
      if (awvalid && awready) begin
        address_queue.push_back('{address: awaddr, length: awlen});
        write_bursts_accepted++;
      end
      if (wvalid && wready)
        data_queue.push_back('{data: wdata, strobe: wstrb});

      // Store beats once their burst address is known
      while (address_queue.size() != 0 && data_queue.size() != 0) begin
        bit [37:0] word;
        word = address_queue[0].address[39:2] + 38'(8 * write_beat);
        for (int lane = 0; lane < 8; lane++)
          if (data_queue[0].strobe[4 * lane +: 4] != 0)
            write_bytes(word + 38'(lane), data_queue[0].data[32 * lane +: 32], data_queue[0].strobe[4 * lane +: 4]);
        void'(data_queue.pop_front());
        if (write_beat == address_queue[0].length) begin
          response_queue.push_back('{due: cycle + 64'(latency(write_latency_min, write_latency_max)),
                                     error: write_error_burst == int'(write_bursts_answered + response_queue.size())});
          void'(address_queue.pop_front());
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      if (bvalid && bready) begin
        void'(response_queue.pop_front());
        write_bursts_answered++;
      end

      awready <= chance(aw_ready_percent);
      wready  <= chance(w_ready_percent);

      if (bvalid && !bready) begin
        bvalid <= 1;
      end else if (response_queue.size() != 0 && response_queue[0].due <= cycle && chance(b_valid_percent)) begin
        bvalid <= 1;
        bresp  <= response_queue[0].error ? SLVERR : OKAY;
      end else begin
        bvalid <= 0;
      end
    end
  end

endmodule
