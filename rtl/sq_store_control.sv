// Store writes, retire, flush, queue pointers and the entry update buses.
module sq_store_control
  import sq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             sq_ready,

  // STORE PORTS
  input  logic                             st0_valid,
  input  logic                             st0_alloc,
  input  logic [INDEX_BITS-1:0]            st0_index,
  input  logic [WORD_BITS-1:0]             st0_addr,
  input  logic [BYTES-1:0]                 st0_mask,
  input  logic [DATA_BITS-1:0]             st0_data,
  input  logic                             st0_data_valid,
  input  logic                             st1_valid,
  input  logic                             st1_alloc,
  input  logic [INDEX_BITS-1:0]            st1_index,
  input  logic [WORD_BITS-1:0]             st1_addr,
  input  logic [BYTES-1:0]                 st1_mask,
  input  logic [DATA_BITS-1:0]             st1_data,
  input  logic                             st1_data_valid,
  output logic [POINTER_BITS-1:0]          st_free,

  // RETIRE AND FLUSH
  input  logic [1:0]                       rob_retire_count,
  input  logic                             rob_flush,

  // DRAIN
  input  logic                             drain_handshake,
  input  logic [POINTER_BITS-1:0]          read_pointer,
  output logic [1:0]                       read_ready,          // read_pointer + 1 and read_pointer can drain

  // POINTERS
  output logic [POINTER_BITS-1:0]          head,
  output logic [POINTER_BITS-1:0]          commit,
  output logic [POINTER_BITS-1:0]          tail,
  output logic [POINTER_BITS-1:0]          search_head,

  // TILE UPDATE BUSES
  output logic [STORE_PORTS-1:0]           wr_valid,
  output logic [STORE_PORTS-1:0]           wr_alloc,
  output logic [STORE_PORTS-1:0]           wr_data_valid,
  output logic [STORE_PORTS*INDEX_BITS-1:0] wr_index,
  output logic [STORE_PORTS*WORD_BITS-1:0] wr_addr,
  output logic [STORE_PORTS*BYTES-1:0]     wr_mask,
  output logic [STORE_PORTS*DATA_BITS-1:0] wr_data,
  output logic                             flush_valid,
  output logic [POINTER_BITS-1:0]          flush_from,
  output logic [POINTER_BITS-1:0]          flush_to,
  output logic                             release_valid,
  output logic [INDEX_BITS-1:0]            release_index,

  // SAME-CYCLE BYPASS
  output logic [STORE_PORTS-1:0]           bypass_alloc,
  output logic [STORE_PORTS*POINTER_BITS-1:0] bypass_pointer,
  output logic [STORE_PORTS*WORD_BITS-1:0] bypass_addr,
  output logic [STORE_PORTS*BYTES-1:0]     bypass_mask,
  output logic [STORE_PORTS*DATA_BITS-1:0] bypass_data,
  output logic [STORE_PORTS-1:0]           bypass_data_valid,

  // EVENTS
  output logic [STORE_PORTS-1:0]           allocated,
  output logic                             flushed,
  output logic [3:0]                       error_count
);

  localparam logic [POINTER_BITS-1:0] QUEUE_SIZE = POINTER_BITS'(QUEUE);

  logic                             flush_request;
  logic [1:0]                       retire_request;
  logic [STORE_PORTS-1:0]           alloc_request;
  logic [STORE_PORTS-1:0]           data_request;
  logic [STORE_PORTS-1:0]           store_load;
  logic [STORE_PORTS-1:0]           kept;
  logic [1:0]                       kept_count;
  logic [STORE_PORTS-1:0]           refused;
  logic [1:0]                       dropped;
  logic [POINTER_BITS-1:0]          st_free_q;

  logic [POINTER_BITS-1:0]          unretired;
  logic [1:0]                       retire_taken [4];
  logic [3:0]                       overrun;
  logic [POINTER_BITS-1:0]          commit_candidate [4];
  logic [POINTER_BITS-1:0]          tail_candidate [3];
  logic [POINTER_BITS-1:0]          free_base;
  logic [POINTER_BITS-1:0]          flush_base;
  logic [POINTER_BITS-1:0]          free_flush [4];
  logic [POINTER_BITS-1:0]          free_alloc [3];
  logic [POINTER_BITS-1:0]          tail_next;
  logic [POINTER_BITS-1:0]          commit_next;
  logic [POINTER_BITS-1:0]          free_next;
  logic [POINTER_BITS-1:0]          search_head_next;

  logic [DRAIN_DELAY-2:0]           drained;
  logic [POINTER_BITS-1:0]          read_distance;
  logic [INDEX_BITS-1:0]            read_next;
  logic                             release_now;

  logic [POINTER_BITS-1:0]          s1_pointer_next;
  logic [STORE_PORTS-1:0]           s1_alloc;
  logic [STORE_PORTS-1:0]           s1_write;
  logic [STORE_PORTS-1:0]           s1_data_valid;
  logic                             alloc_offset;
  logic [INDEX_BITS-1:0]            index_next [STORE_PORTS];
  logic [SEGMENTS-1:0]              tail_segment_decoded [2];     // tail and tail + 1
  logic [ENTRIES-1:0]               tail_slot_decoded [2];
  logic [SEGMENTS-1:0]              port_segment_decoded [STORE_PORTS];
  logic [ENTRIES-1:0]               port_slot_decoded [STORE_PORTS];
  logic [SEGMENTS-1:0]              segment_next [STORE_PORTS];
  logic [ENTRIES-1:0]               slot_next [STORE_PORTS];
  logic [INDEX_BITS-1:0]            s1_index [STORE_PORTS];
  logic [SEGMENTS-1:0]              s1_segment [STORE_PORTS];    // index decoded
  logic [ENTRIES-1:0]               s1_slot [STORE_PORTS];
  logic                             s1_same_index;
  logic [STORE_PORTS-1:0]           s1_update;
  logic [POINTER_BITS-1:0]          s1_pointer [STORE_PORTS];
  logic                             s1_flush;
  logic [INDEX_BITS-1:0]            s1_commit;
  logic [INDEX_BITS-1:0]            s1_commit_offset [STORE_PORTS]; // index - commit
  logic [INDEX_BITS-1:0]            s1_head_offset [STORE_PORTS];   // index - head
  logic [POINTER_BITS-1:0]          s1_unretired [STORE_PORTS];     // entries from commit to the port's tail
  logic [POINTER_BITS-1:0]          s1_retired_count;               // commit - head
  logic [1:0]                       s1_retired;
  logic                             s1_overrun;
  logic [1:0]                       s1_dropped;

  logic [QUEUE-1:0]                 data_ready;
  logic [STORE_PORTS-1:0]           index_ready;
  logic [STORE_PORTS-1:0]           retired_now;
  logic [STORE_PORTS-1:0]           unretired_hit;
  logic [STORE_PORTS-1:0]           retired_hit;
  logic [STORE_PORTS-1:0]           accept;
  logic [STORE_PORTS-1:0]           rejected;
  logic [2:0]                       retired_without_data;

  logic [STORE_PORTS-1:0]           port_valid;
  logic [STORE_PORTS-1:0]           port_alloc;
  logic [INDEX_BITS-1:0]            port_index [STORE_PORTS];
  logic [WORD_BITS-1:0]             port_addr [STORE_PORTS];
  logic [BYTES-1:0]                 port_mask [STORE_PORTS];
  logic [DATA_BITS-1:0]             port_data [STORE_PORTS];
  logic [STORE_PORTS-1:0]           port_data_valid;

  assign port_valid = {st1_valid, st0_valid};
  assign port_alloc = {st1_alloc, st0_alloc};
  assign port_data_valid = {st1_data_valid, st0_data_valid};
  assign port_index[0] = st0_index;
  assign port_index[1] = st1_index;
  assign port_addr[0] = st0_addr;
  assign port_addr[1] = st1_addr;
  assign port_mask[0] = st0_mask;
  assign port_mask[1] = st1_mask;
  assign port_data[0] = st0_data;
  assign port_data[1] = st1_data;

  // PORT REQUESTS
  // A flush drops the store writes of its own cycle without an error.
  assign flush_request = sq_ready & rob_flush;
  assign retire_request = sq_ready ? rob_retire_count : 2'd0;

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_request
    assign alloc_request[port] = sq_ready & port_valid[port] & port_alloc[port] & ~flush_request;
    assign data_request[port] = sq_ready & port_valid[port] & ~port_alloc[port] & port_data_valid[port] & ~flush_request;
    assign store_load[port] = sq_ready & port_valid[port];
  end

  // ALLOCATION
  // st_free_q already counts every earlier allocation and this cycle's releases.
  assign kept[0] = alloc_request[0] & (st_free_q != '0);
  assign kept[1] = alloc_request[1] & (kept[0] ? (st_free_q[POINTER_BITS-1:1] != '0) : (st_free_q != '0));
  assign kept_count = 2'(kept[0]) + 2'(kept[1]);
  assign refused = alloc_request & ~kept;
  assign dropped = 2'(refused[0]) + 2'(refused[1]);

  // POINTER CANDIDATES
  // Every candidate is formed from registers alone, so the ports only select.
  assign unretired = tail - commit;
  assign search_head_next = search_head + POINTER_BITS'(release_now);
  assign free_base = search_head_next + QUEUE_SIZE;
  assign flush_base = free_base - commit;

  assign overrun[0] = 1'b0;

  for (genvar count = 1; count < 4; count++) begin : g_overrun
    assign overrun[count] = unretired < POINTER_BITS'(count);
  end

  for (genvar count = 0; count < 4; count++) begin : g_retire
    assign retire_taken[count] = overrun[count] ? unretired[1:0] : 2'(count);
    assign commit_candidate[count] = overrun[count] ? tail : commit + POINTER_BITS'(count);
    assign free_flush[count] = overrun[count] ? free_alloc[0] : flush_base - POINTER_BITS'(count);
  end

  for (genvar count = 0; count < 3; count++) begin : g_tail
    assign tail_candidate[count] = tail + POINTER_BITS'(count);
    assign free_alloc[count] = free_base - tail_candidate[count];
  end

  // POINTER SELECT
  always_comb begin
    commit_next = commit_candidate[retire_request];
    if (flush_request) begin
      tail_next = commit_candidate[retire_request];
      free_next = free_flush[retire_request];
    end else begin
      tail_next = tail_candidate[kept_count];
      free_next = free_alloc[kept_count];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= '0;
      tail <= '0;
      st_free_q <= '0;
    end else begin
      commit <= commit_next;
      tail <= tail_next;
      st_free_q <= free_next;
    end
  end

  assign st_free = sq_ready ? st_free_q : '0;

  // HEAD AND SEARCH WINDOW
  // An entry leaves the search window DRAIN_DELAY cycles after its drain
  // handshake, and its release reaches the tile one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      drained[0] <= drain_handshake;
      for (int stage = 1; stage < DRAIN_DELAY - 1; stage++) begin
        drained[stage] <= drained[stage-1];
      end
    end
  end

  assign release_now = drained[DRAIN_DELAY-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      search_head <= '0;
      release_valid <= 1'b0;
      release_index <= '0;
    end else begin
      head <= head + POINTER_BITS'(drain_handshake);
      search_head <= search_head_next;
      release_valid <= release_now;
      release_index <= search_head[INDEX_BITS-1:0];
    end
  end

  // S1 STORE REGISTERS
  assign s1_pointer_next = kept[0] ? tail_candidate[1] : tail_candidate[0];

  // The index of an allocation that is dropped is never used, so the index
  // and its decode select on the alloc bits alone and skip the free check.
  assign alloc_offset = port_valid[0] & port_alloc[0];
  assign index_next[0] = port_alloc[0] ? tail[INDEX_BITS-1:0] : port_index[0];
  assign index_next[1] = port_alloc[1] ? (alloc_offset ? tail_candidate[1][INDEX_BITS-1:0] : tail[INDEX_BITS-1:0]) : port_index[1];

  for (genvar offset = 0; offset < STORE_PORTS; offset++) begin : g_tail_decode
    assign tail_segment_decoded[offset] = SEGMENTS'(1) << tail_candidate[offset][INDEX_BITS-1:SLOT_BITS];
    assign tail_slot_decoded[offset] = ENTRIES'(1) << tail_candidate[offset][SLOT_BITS-1:0];
  end

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_port_decode
    assign port_segment_decoded[port] = SEGMENTS'(1) << port_index[port][INDEX_BITS-1:SLOT_BITS];
    assign port_slot_decoded[port] = ENTRIES'(1) << port_index[port][SLOT_BITS-1:0];
  end

  assign segment_next[0] = port_alloc[0] ? tail_segment_decoded[0] : port_segment_decoded[0];
  assign slot_next[0] = port_alloc[0] ? tail_slot_decoded[0] : port_slot_decoded[0];
  assign segment_next[1] = port_alloc[1] ? tail_segment_decoded[alloc_offset] : port_segment_decoded[1];
  assign slot_next[1] = port_alloc[1] ? tail_slot_decoded[alloc_offset] : port_slot_decoded[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_alloc <= '0;
      s1_write <= '0;
      s1_same_index <= 1'b0;
      s1_data_valid <= '0;
      s1_flush <= 1'b0;
      s1_commit <= '0;
      s1_retired_count <= '0;
      s1_retired <= '0;
      s1_overrun <= 1'b0;
      s1_dropped <= '0;
      for (int port = 0; port < STORE_PORTS; port++) begin
        s1_index[port] <= '0;
        s1_segment[port] <= '0;
        s1_slot[port] <= '0;
        s1_pointer[port] <= '0;
        s1_commit_offset[port] <= '0;
        s1_head_offset[port] <= '0;
        s1_unretired[port] <= '0;
      end
    end else begin
      s1_alloc <= kept;
      s1_write <= data_request;
      s1_data_valid <= port_data_valid;
      s1_flush <= flush_request;
      s1_commit <= commit[INDEX_BITS-1:0];
      s1_retired_count <= commit - head;
      s1_unretired[0] <= unretired;
      s1_unretired[1] <= unretired + POINTER_BITS'(kept[0]);
      s1_retired <= retire_taken[retire_request];
      s1_overrun <= overrun[retire_request];
      s1_dropped <= dropped;
      s1_same_index <= port_index[0] == port_index[1];
      for (int port = 0; port < STORE_PORTS; port++) begin
        s1_index[port] <= index_next[port];
        s1_commit_offset[port] <= port_index[port] - commit[INDEX_BITS-1:0];
        s1_head_offset[port] <= port_index[port] - head[INDEX_BITS-1:0];
        s1_segment[port] <= segment_next[port];
        s1_slot[port] <= slot_next[port];
      end
      s1_pointer[0] <= tail;
      s1_pointer[1] <= s1_pointer_next;
    end
  end

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_store_payload
    logic                 payload_clk;
    logic [WORD_BITS-1:0] addr;
    logic [BYTES-1:0]     mask;
    logic [DATA_BITS-1:0] data;

    sq_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (store_load[port]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      addr <= port_addr[port];
      mask <= port_mask[port];
      data <= port_data[port];
    end

    assign wr_addr[WORD_BITS*port +: WORD_BITS] = addr;
    assign wr_mask[BYTES*port +: BYTES] = mask;
    assign wr_data[DATA_BITS*port +: DATA_BITS] = data;
  end

  // DATA WRITE CHECK
  // A data write is accepted on an unretired entry, or on a retired one that
  // still waits for its data, and st0 goes first. The offsets from commit and
  // head are formed before the S1 register, and the entries retired in the
  // same cycle are the first s1_retired ones after commit. data_ready holds
  // every write presented before this one. The lookup uses the decoded index,
  // because this path continues to the tiles.
  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_check
    logic [SEGMENTS-1:0] segment_ready;

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      assign segment_ready[segment] = |(s1_slot[port] & data_ready[segment*ENTRIES +: ENTRIES]);
    end

    assign index_ready[port] = |(s1_segment[port] & segment_ready);
    assign retired_now[port] = s1_commit_offset[port] < INDEX_BITS'(s1_retired);
    assign unretired_hit[port] = ~retired_now[port] & ({1'b0, s1_commit_offset[port]} < s1_unretired[port]);
    assign retired_hit[port] = retired_now[port] | ({1'b0, s1_head_offset[port]} < s1_retired_count);
  end

  assign accept[0] = s1_write[0] & (unretired_hit[0] | (retired_hit[0] & ~index_ready[0]));
  assign accept[1] = s1_write[1] & (unretired_hit[1] | (retired_hit[1] & ~index_ready[1] & ~(accept[0] & s1_same_index)));
  assign rejected = s1_write & ~accept;

  // RETIRE CHECK
  for (genvar offset = 0; offset < 3; offset++) begin : g_retired
    logic [INDEX_BITS-1:0] retired_index;

    assign retired_index = s1_commit + INDEX_BITS'(offset);
    assign retired_without_data[offset] = (s1_retired > 2'(offset)) & ~data_ready[retired_index];
  end

  // PROTOCOL ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= 4'(s1_dropped) + 4'(s1_overrun) + 4'(rejected[0]) + 4'(rejected[1])
                   + 4'(retired_without_data[0]) + 4'(retired_without_data[1]) + 4'(retired_without_data[2]);
    end
  end

  // TILE WRITE BUS
  assign wr_valid = s1_alloc | accept;
  assign wr_alloc = s1_alloc;
  assign wr_data_valid = s1_data_valid;

  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_write_bus
    assign wr_index[INDEX_BITS*port +: INDEX_BITS] = s1_index[port];
    assign bypass_pointer[POINTER_BITS*port +: POINTER_BITS] = s1_pointer[port];
  end

  assign bypass_alloc = s1_alloc;
  assign bypass_addr = wr_addr;
  assign bypass_mask = wr_mask;
  assign bypass_data = wr_data;
  assign bypass_data_valid = s1_data_valid;

  // FLUSH BUS
  // commit already holds the retire of the flush cycle, and s1_pointer[0] is
  // the tail before the flush.
  assign flush_valid = s1_flush;
  assign flush_from = commit;
  assign flush_to = s1_pointer[0];

  // DATA-READY SCOREBOARD
  // Port 1 is applied last, as in the tiles. A rejected data write may set the
  // bit as well, which keeps the acceptance check off this path. It only meets
  // a free entry, whose bit the next allocation rewrites, or an entry that is
  // already data-ready. Each segment's bits have their own clock gate, which
  // reset also opens.
  assign s1_update = s1_alloc | s1_write;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_scoreboard
    logic [STORE_PORTS-1:0] segment_hit;
    logic                   segment_clk;
    logic [ENTRIES-1:0]     ready_next;
    logic [ENTRIES-1:0]     segment_ready;

    for (genvar port = 0; port < STORE_PORTS; port++) begin : g_port
      assign segment_hit[port] = s1_update[port] & s1_segment[port][segment];
    end

    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      logic [STORE_PORTS-1:0] entry_hit;

      for (genvar port = 0; port < STORE_PORTS; port++) begin : g_port
        assign entry_hit[port] = segment_hit[port] & s1_slot[port][slot];
      end

      assign ready_next[slot] = entry_hit[1] ? s1_data_valid[1] : (entry_hit[0] ? s1_data_valid[0] : segment_ready[slot]);
    end

    sq_clock_gate u_scoreboard_gate (
      .clk         (clk),
      .enable      ((|segment_hit) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (!rst_n) begin
        segment_ready <= '0;
      end else begin
        segment_ready <= ready_next;
      end
    end

    assign data_ready[segment*ENTRIES +: ENTRIES] = segment_ready;
  end

  // DRAIN CANDIDATES
  // Registered for the pointer and the one after it, so the drain's issue
  // logic only selects. A flag can be one cycle late, never early, because an
  // entry up to commit stays retired and data-ready until it drains.
  assign read_distance = commit - read_pointer;
  assign read_next = read_pointer[INDEX_BITS-1:0] + INDEX_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= '0;
    end else begin
      read_ready[0] <= (read_distance != '0) & data_ready[read_pointer[INDEX_BITS-1:0]];
      read_ready[1] <= (read_distance > POINTER_BITS'(1)) & data_ready[read_next];
    end
  end

  // EVENTS
  assign allocated = s1_alloc;
  assign flushed = s1_flush;

endmodule
