// Segment tile of the store queue: entries, load search and read port.
module sq_tile
  import sq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [SEGMENT_BITS-1:0]          segment,
  input  logic                             scan_en,
  input  logic [7:0]                       scan_in,
  output logic [7:0]                       scan_out,

  input  logic [LOADS-1:0]                 ld_valid,
  input  logic [LOADS*WORD_BITS-1:0]       ld_addr,
  input  logic [LOADS*BYTES-1:0]           ld_mask,
  input  logic [LOADS*POINTER_BITS-1:0]    ld_age,
  input  logic [POINTER_BITS-1:0]          search_head,

  input  logic [STORE_PORTS-1:0]           wr_valid,
  input  logic [STORE_PORTS-1:0]           wr_alloc,
  input  logic [STORE_PORTS-1:0]           wr_data_valid,
  input  logic [STORE_PORTS*INDEX_BITS-1:0] wr_index,
  input  logic [STORE_PORTS*WORD_BITS-1:0] wr_addr,
  input  logic [STORE_PORTS*BYTES-1:0]     wr_mask,
  input  logic [STORE_PORTS*DATA_BITS-1:0] wr_data,

  input  logic                             flush_valid,
  input  logic [POINTER_BITS-1:0]          flush_from,
  input  logic [POINTER_BITS-1:0]          flush_to,
  input  logic                             release_valid,
  input  logic [INDEX_BITS-1:0]            release_index,

  input  logic                             rd_valid,
  input  logic [INDEX_BITS-1:0]            rd_index,
  output logic [ENTRY_BITS-1:0]            rd_entry,

  output logic [LOADS*BYTES-1:0]           cand_hit,
  output logic [LOADS*BYTES-1:0]           cand_ready,
  output logic [LOADS*BYTES-1:0]           cand_wrap,
  output logic [LOADS*DATA_BITS-1:0]       cand_data
);

  logic                             tile_rst_n;
  logic [SEGMENT_BITS-1:0]          segment_q;              // tie input, registered so that its paths are timed

  logic [LOADS-1:0]                 ld_valid_q;
  logic [LOADS*WORD_BITS-1:0]       ld_addr_q;
  logic [LOADS*BYTES-1:0]           ld_mask_q;
  logic [LOADS*POINTER_BITS-1:0]    ld_age_q;
  logic [POINTER_BITS-1:0]          search_head_q;
  logic [STORE_PORTS-1:0]           wr_valid_q;
  logic [STORE_PORTS-1:0]           wr_alloc_q;
  logic [STORE_PORTS-1:0]           wr_data_valid_q;
  logic [STORE_PORTS*INDEX_BITS-1:0] wr_index_q;
  logic [STORE_PORTS*WORD_BITS-1:0] wr_addr_q;
  logic [STORE_PORTS*BYTES-1:0]     wr_mask_q;
  logic [STORE_PORTS*DATA_BITS-1:0] wr_data_q;
  logic                             flush_valid_q;
  logic [POINTER_BITS-1:0]          flush_from_q;
  logic [POINTER_BITS-1:0]          flush_to_q;
  logic                             release_valid_q;
  logic [INDEX_BITS-1:0]            release_index_q;
  logic                             rd_valid_q;
  logic [INDEX_BITS-1:0]            rd_index_q;

  logic [STORE_PORTS-1:0]           write_in_segment;
  logic [ENTRIES-1:0]               flush_range;
  logic                             release_in_segment;
  logic                             read_in_segment;

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_ready;
  logic [ENTRIES*WORD_BITS-1:0]     entry_addr;
  logic [ENTRIES*BYTES-1:0]         entry_mask;
  logic [ENTRIES*DATA_BITS-1:0]     entry_data;

  logic [LOADS-1:0]                 search_valid;
  logic [LOADS*BYTES-1:0]           search_hit;
  logic [LOADS*BYTES-1:0]           search_ready;
  logic [LOADS*BYTES-1:0]           search_wrap;
  logic [LOADS*DATA_BITS-1:0]       search_data;

  logic [ENTRY_BITS-1:0]            entry_word [ENTRIES];
  logic [ENTRIES-1:0]               read_select;
  logic [ENTRIES-1:0]               read_bit [ENTRY_BITS];
  logic [ENTRY_BITS-1:0]            read_word;
  logic                             unused_scan_in;

  // SCAN
  // The chains are stitched by the flow after synthesis.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      ld_valid_q <= '0;
      wr_valid_q <= '0;
      flush_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      wr_valid_q <= wr_valid;
      flush_valid_q <= flush_valid;
      release_valid_q <= release_valid;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    segment_q <= segment;
    ld_addr_q <= ld_addr;
    ld_mask_q <= ld_mask;
    ld_age_q <= ld_age;
    search_head_q <= search_head;
    wr_alloc_q <= wr_alloc;
    wr_data_valid_q <= wr_data_valid;
    wr_index_q <= wr_index;
    wr_addr_q <= wr_addr;
    wr_mask_q <= wr_mask;
    wr_data_q <= wr_data;
    flush_from_q <= flush_from;
    flush_to_q <= flush_to;
    release_index_q <= release_index;
    rd_index_q <= rd_index;
  end

  // UPDATE DECODE
  for (genvar port = 0; port < STORE_PORTS; port++) begin : g_write_port
    assign write_in_segment[port] = wr_valid_q[port] & (wr_index_q[INDEX_BITS*port+SLOT_BITS +: SEGMENT_BITS] == segment_q);
  end

  sq_tile_range u_flush_range (
    .segment  (segment_q),
    .first    (flush_from_q),
    .last     (flush_to_q),
    .in_range (flush_range)
  );

  assign release_in_segment = release_valid_q & (release_index_q[INDEX_BITS-1:SLOT_BITS] == segment_q);

  // ENTRIES
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic [STORE_PORTS-1:0] write_hit;
    logic                   clear;

    for (genvar port = 0; port < STORE_PORTS; port++) begin : g_port
      assign write_hit[port] = write_in_segment[port] & (wr_index_q[INDEX_BITS*port +: SLOT_BITS] == SLOT_BITS'(slot));
    end

    assign clear = (flush_valid_q & flush_range[slot]) | (release_in_segment & (release_index_q[SLOT_BITS-1:0] == SLOT_BITS'(slot)));

    sq_tile_entry u_entry (
      .clk              (clk),
      .rst_n            (tile_rst_n),
      .scan_en          (scan_en),
      .write_hit        (write_hit),
      .write_alloc      (wr_alloc_q),
      .write_data_valid (wr_data_valid_q),
      .write_addr       (wr_addr_q),
      .write_mask       (wr_mask_q),
      .write_data       (wr_data_q),
      .clear            (clear),
      .valid            (entry_valid[slot]),
      .data_ready       (entry_ready[slot]),
      .addr             (entry_addr[WORD_BITS*slot +: WORD_BITS]),
      .mask             (entry_mask[BYTES*slot +: BYTES]),
      .data             (entry_data[DATA_BITS*slot +: DATA_BITS])
    );
  end

  // LOAD SEARCH
  // The candidate and read registers clear in reset through the load and read
  // valid terms, which keeps a reset gate off the end of the compare path.
  assign search_valid = ld_valid_q & {LOADS{tile_rst_n}};

  for (genvar load = 0; load < LOADS; load++) begin : g_load
    sq_tile_search u_search (
      .segment     (segment_q),
      .load_valid  (search_valid[load]),
      .load_addr   (ld_addr_q[WORD_BITS*load +: WORD_BITS]),
      .load_mask   (ld_mask_q[BYTES*load +: BYTES]),
      .load_age    (ld_age_q[POINTER_BITS*load +: POINTER_BITS]),
      .search_head (search_head_q),
      .entry_valid (entry_valid),
      .entry_ready (entry_ready),
      .entry_addr  (entry_addr),
      .entry_mask  (entry_mask),
      .entry_data  (entry_data),
      .hit         (search_hit[BYTES*load +: BYTES]),
      .ready       (search_ready[BYTES*load +: BYTES]),
      .wrap        (search_wrap[BYTES*load +: BYTES]),
      .data        (search_data[DATA_BITS*load +: DATA_BITS])
    );
  end

  // CANDIDATE REGISTERS
  always_ff @(posedge clk) begin
    cand_hit <= search_hit;
    cand_ready <= search_ready;
    cand_wrap <= search_wrap;
    cand_data <= search_data;
  end

  // READ PORT
  assign read_in_segment = tile_rst_n & rd_valid_q & (rd_index_q[INDEX_BITS-1:SLOT_BITS] == segment_q);

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_read_select
    assign read_select[slot] = read_in_segment & (rd_index_q[SLOT_BITS-1:0] == SLOT_BITS'(slot));
    assign entry_word[slot] = {entry_valid[slot], entry_ready[slot], entry_addr[WORD_BITS*slot +: WORD_BITS], entry_mask[BYTES*slot +: BYTES], entry_data[DATA_BITS*slot +: DATA_BITS]};
  end

  for (genvar bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin : g_read_bit
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      assign read_bit[bit_index][slot] = read_select[slot] & entry_word[slot][bit_index];
    end
    assign read_word[bit_index] = |read_bit[bit_index];
  end

  always_ff @(posedge clk) begin
    rd_entry <= read_word;
  end

endmodule
