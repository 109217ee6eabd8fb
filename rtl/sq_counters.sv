// Event counters and the protocol error flag in the core domain.
module sq_counters
  import sq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       axi_edge,

  // EVENTS
  input  logic [LOADS-1:0]           result_valid,
  input  logic [LOADS-1:0]           result_forward,
  input  logic [LOADS-1:0]           result_replay,
  input  logic [STORE_PORTS-1:0]     allocated,
  input  logic                       drain_handshake,
  input  logic                       flushed,
  input  logic [3:0]                 error_count,

  // AXI REQUESTS
  input  logic [27:0]                counter_clear,   // byte strobes per counter, one axi_clk cycle
  input  logic                       error_clear,

  output logic [223:0]               counters,
  output logic                       error_flag
);

  localparam int COUNTERS = 7;

  logic [3:0]  increment [COUNTERS];
  logic [1:0]  results;
  logic [1:0]  forwards;
  logic [1:0]  replays;
  logic        drained;
  logic [3:0]  clear_bytes [COUNTERS];
  logic [3:0]  error_clear_bytes;
  logic        error_clear_late;

  // EVENT SUMS
  // Order of the counters as in the register map: loads, forwards, replays,
  // allocations, drains, flushes, protocol errors. Every event reaches its
  // counter at the end of the cycle after its own, except protocol errors,
  // which take one cycle more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= '0;
      forwards <= '0;
      replays <= '0;
      drained <= 1'b0;
    end else begin
      results <= 2'(result_valid[0]) + 2'(result_valid[1]) + 2'(result_valid[2]);
      forwards <= 2'(result_forward[0]) + 2'(result_forward[1]) + 2'(result_forward[2]);
      replays <= 2'(result_replay[0]) + 2'(result_replay[1]) + 2'(result_replay[2]);
      drained <= drain_handshake;
    end
  end

  assign increment[0] = 4'(results);
  assign increment[1] = 4'(forwards);
  assign increment[2] = 4'(replays);
  assign increment[3] = 4'(allocated[0]) + 4'(allocated[1]);
  assign increment[4] = 4'(drained);
  assign increment[5] = 4'(flushed);
  assign increment[6] = error_count;

  // CLEARS
  // The AXI request lasts one axi_clk cycle and is taken in its first core
  // cycle only. A clear is applied with the increments of the events in the
  // cycle that ends with the write handshake, and drops them. The protocol
  // error counter and flag are one cycle later, so their clears are delayed
  // to match.
  for (genvar index = 0; index < COUNTERS - 1; index++) begin : g_clear
    assign clear_bytes[index] = counter_clear[4*index +: 4] & {4{axi_edge}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear_bytes <= '0;
      error_clear_late <= 1'b0;
    end else begin
      error_clear_bytes <= counter_clear[4*(COUNTERS-1) +: 4] & {4{axi_edge}};
      error_clear_late <= error_clear & axi_edge;
    end
  end

  assign clear_bytes[COUNTERS-1] = error_clear_bytes;

  // COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [31:0] keep_mask;
    logic [31:0] count;
    logic        count_clk;

    assign keep_mask = ~{{8{clear_bytes[index][3]}}, {8{clear_bytes[index][2]}}, {8{clear_bytes[index][1]}}, {8{clear_bytes[index][0]}}};

    sq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((increment[index] != '0) | (clear_bytes[index] != '0) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear_bytes[index] != '0) begin
        count <= count & keep_mask;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counters[32*index +: 32] = count;
  end

  // PROTOCOL ERROR FLAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (error_count != '0) begin
      error_flag <= 1'b1;
    end else if (error_clear_late) begin
      error_flag <= 1'b0;
    end
  end

endmodule
