// Mouhoun-SQ store queue: eight segment tiles and the spine logic.
module mouhoun_sq
  import sq_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic                      clk,
  input  logic                      axi_clk_en,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // LOAD REQUESTS
  input  logic                      ld0_valid,
  input  logic [43:0]               ld0_addr,
  input  logic [7:0]                ld0_mask,
  input  logic [7:0]                ld0_age,
  input  logic                      ld1_valid,
  input  logic [43:0]               ld1_addr,
  input  logic [7:0]                ld1_mask,
  input  logic [7:0]                ld1_age,
  input  logic                      ld2_valid,
  input  logic [43:0]               ld2_addr,
  input  logic [7:0]                ld2_mask,
  input  logic [7:0]                ld2_age,

  // RESULTS
  output logic                      res0_valid,
  output logic [63:0]               res0_data,
  output logic [7:0]                res0_hit,
  output logic                      res0_replay,
  output logic                      res1_valid,
  output logic [63:0]               res1_data,
  output logic [7:0]                res1_hit,
  output logic                      res1_replay,
  output logic                      res2_valid,
  output logic [63:0]               res2_data,
  output logic [7:0]                res2_hit,
  output logic                      res2_replay,

  // STORE WRITES
  input  logic                      st0_valid,
  input  logic                      st0_alloc,
  input  logic [6:0]                st0_index,
  input  logic [43:3]               st0_addr,
  input  logic [7:0]                st0_mask,
  input  logic [63:0]               st0_data,
  input  logic                      st0_data_valid,
  input  logic                      st1_valid,
  input  logic                      st1_alloc,
  input  logic [6:0]                st1_index,
  input  logic [43:3]               st1_addr,
  input  logic [7:0]                st1_mask,
  input  logic [63:0]               st1_data,
  input  logic                      st1_data_valid,
  output logic [7:0]                st_free,
  output logic                      sq_ready,

  // RETIRE AND FLUSH
  input  logic [1:0]                rob_retire_count,
  input  logic                      rob_flush,

  // DRAIN
  output logic                      drain_valid,
  output logic [43:3]               drain_addr,
  output logic [7:0]                drain_mask,
  output logic [63:0]               drain_data,
  input  logic                      drain_ready,

  // AXI4-LITE
  input  logic                      s_axi_aresetn,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

  logic                                axi_clk;
  logic                                core_rst_n;
  logic                                axi_edge;
  logic                                unused_scan_in;

  logic [POINTER_BITS-1:0]             head;
  logic [POINTER_BITS-1:0]             commit;
  logic [POINTER_BITS-1:0]             tail;
  logic [POINTER_BITS-1:0]             search_head;
  logic                                forward_disable;
  logic [LOADS-1:0]                    port_forward_disable;

  // Load broadcast and candidates
  logic [LOADS-1:0]                    tile_ld_valid;
  logic [LOADS*WORD_BITS-1:0]          tile_ld_addr;
  logic [LOADS*BYTES-1:0]              tile_ld_mask;
  logic [LOADS*POINTER_BITS-1:0]       tile_ld_age;
  logic [POINTER_BITS-1:0]             tile_search_head;
  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_hit;
  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_ready;
  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_wrap;
  logic [SEGMENTS*LOADS*DATA_BITS-1:0] cand_data;

  // Entry updates
  logic [STORE_PORTS-1:0]              wr_valid;
  logic [STORE_PORTS-1:0]              wr_alloc;
  logic [STORE_PORTS-1:0]              wr_data_valid;
  logic [STORE_PORTS*INDEX_BITS-1:0]   wr_index;
  logic [STORE_PORTS*WORD_BITS-1:0]    wr_addr;
  logic [STORE_PORTS*BYTES-1:0]        wr_mask;
  logic [STORE_PORTS*DATA_BITS-1:0]    wr_data;
  logic                                flush_valid;
  logic [POINTER_BITS-1:0]             flush_from;
  logic [POINTER_BITS-1:0]             flush_to;
  logic                                release_valid;
  logic [INDEX_BITS-1:0]               release_index;

  // Same-cycle bypass
  logic [STORE_PORTS-1:0]              bypass_alloc;
  logic [STORE_PORTS*POINTER_BITS-1:0] bypass_pointer;
  logic [STORE_PORTS*WORD_BITS-1:0]    bypass_addr;
  logic [STORE_PORTS*BYTES-1:0]        bypass_mask;
  logic [STORE_PORTS*DATA_BITS-1:0]    bypass_data;
  logic [STORE_PORTS-1:0]              bypass_data_valid;

  // Read port and drain
  logic                                rd_valid;
  logic [INDEX_BITS-1:0]               rd_index;
  logic [SEGMENTS*ENTRY_BITS-1:0]      rd_entry;
  logic [POINTER_BITS-1:0]             read_pointer;
  logic [1:0]                          read_ready;
  logic                                drain_handshake;
  logic                                readout_request;
  logic [INDEX_BITS-1:0]               readout_index;
  logic                                readout_done;
  logic [ENTRY_BITS-1:0]               readout_entry;

  // Events and counters
  logic [STORE_PORTS-1:0]              allocated;
  logic                                flushed;
  logic [3:0]                          error_count;
  logic [223:0]                        counters;
  logic                                error_flag;
  logic [27:0]                         counter_clear;
  logic                                error_clear;

  // SCAN
  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[SCAN_CHAINS-1:SEGMENTS*TILE_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:SEGMENTS*TILE_CHAINS];

  // CLOCK AND RESET
  sq_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  sq_reset u_reset (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_clk_en (axi_clk_en),
    .core_rst_n (core_rst_n),
    .sq_ready   (sq_ready),
    .axi_edge   (axi_edge)
  );

  // LOAD PATH
  sq_load_path u_load_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sq_ready          (sq_ready),
    .ld0_valid         (ld0_valid),
    .ld0_addr          (ld0_addr),
    .ld0_mask          (ld0_mask),
    .ld0_age           (ld0_age),
    .ld1_valid         (ld1_valid),
    .ld1_addr          (ld1_addr),
    .ld1_mask          (ld1_mask),
    .ld1_age           (ld1_age),
    .ld2_valid         (ld2_valid),
    .ld2_addr          (ld2_addr),
    .ld2_mask          (ld2_mask),
    .ld2_age           (ld2_age),
    .search_head       (search_head),
    .forward_disable   (forward_disable),
    .port_forward_disable (port_forward_disable),
    .bypass_alloc      (bypass_alloc),
    .bypass_pointer    (bypass_pointer),
    .bypass_addr       (bypass_addr),
    .bypass_mask       (bypass_mask),
    .bypass_data       (bypass_data),
    .bypass_data_valid (bypass_data_valid),
    .cand_hit          (cand_hit),
    .cand_ready        (cand_ready),
    .cand_wrap         (cand_wrap),
    .cand_data         (cand_data),
    .tile_ld_valid     (tile_ld_valid),
    .tile_ld_addr      (tile_ld_addr),
    .tile_ld_mask      (tile_ld_mask),
    .tile_ld_age       (tile_ld_age),
    .tile_search_head  (tile_search_head),
    .res0_valid        (res0_valid),
    .res0_data         (res0_data),
    .res0_hit          (res0_hit),
    .res0_replay       (res0_replay),
    .res1_valid        (res1_valid),
    .res1_data         (res1_data),
    .res1_hit          (res1_hit),
    .res1_replay       (res1_replay),
    .res2_valid        (res2_valid),
    .res2_data         (res2_data),
    .res2_hit          (res2_hit),
    .res2_replay       (res2_replay)
  );

  // STORE CONTROL
  sq_store_control u_store_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sq_ready           (sq_ready),
    .st0_valid          (st0_valid),
    .st0_alloc          (st0_alloc),
    .st0_index          (st0_index),
    .st0_addr           (st0_addr),
    .st0_mask           (st0_mask),
    .st0_data           (st0_data),
    .st0_data_valid     (st0_data_valid),
    .st1_valid          (st1_valid),
    .st1_alloc          (st1_alloc),
    .st1_index          (st1_index),
    .st1_addr           (st1_addr),
    .st1_mask           (st1_mask),
    .st1_data           (st1_data),
    .st1_data_valid     (st1_data_valid),
    .st_free            (st_free),
    .rob_retire_count   (rob_retire_count),
    .rob_flush          (rob_flush),
    .drain_handshake    (drain_handshake),
    .read_pointer       (read_pointer),
    .read_ready         (read_ready),
    .head               (head),
    .commit             (commit),
    .tail               (tail),
    .search_head        (search_head),
    .wr_valid           (wr_valid),
    .wr_alloc           (wr_alloc),
    .wr_data_valid      (wr_data_valid),
    .wr_index           (wr_index),
    .wr_addr            (wr_addr),
    .wr_mask            (wr_mask),
    .wr_data            (wr_data),
    .flush_valid        (flush_valid),
    .flush_from         (flush_from),
    .flush_to           (flush_to),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .bypass_alloc       (bypass_alloc),
    .bypass_pointer     (bypass_pointer),
    .bypass_addr        (bypass_addr),
    .bypass_mask        (bypass_mask),
    .bypass_data        (bypass_data),
    .bypass_data_valid  (bypass_data_valid),
    .allocated          (allocated),
    .flushed            (flushed),
    .error_count        (error_count)
  );

  // SEGMENT TILES
  // Each copy gets its segment number from tie cells, so all eight stay
  // identical.
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    sq_tile u_tile (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .segment       (SEGMENT_BITS'(s)),
      .scan_en       (scan_en),
      .scan_in       (scan_in[TILE_CHAINS*s +: TILE_CHAINS]),
      .scan_out      (scan_out[TILE_CHAINS*s +: TILE_CHAINS]),
      .ld_valid      (tile_ld_valid),
      .ld_addr       (tile_ld_addr),
      .ld_mask       (tile_ld_mask),
      .ld_age        (tile_ld_age),
      .search_head   (tile_search_head),
      .wr_valid      (wr_valid),
      .wr_alloc      (wr_alloc),
      .wr_data_valid (wr_data_valid),
      .wr_index      (wr_index),
      .wr_addr       (wr_addr),
      .wr_mask       (wr_mask),
      .wr_data       (wr_data),
      .flush_valid   (flush_valid),
      .flush_from    (flush_from),
      .flush_to      (flush_to),
      .release_valid (release_valid),
      .release_index (release_index),
      .rd_valid      (rd_valid),
      .rd_index      (rd_index),
      .rd_entry      (rd_entry[ENTRY_BITS*s +: ENTRY_BITS]),
      .cand_hit      (cand_hit[LOADS*BYTES*s +: LOADS*BYTES]),
      .cand_ready    (cand_ready[LOADS*BYTES*s +: LOADS*BYTES]),
      .cand_wrap     (cand_wrap[LOADS*BYTES*s +: LOADS*BYTES]),
      .cand_data     (cand_data[LOADS*DATA_BITS*s +: LOADS*DATA_BITS])
    );
  end

  // DRAIN AND READOUT
  sq_drain u_drain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sq_ready           (sq_ready),
    .read_pointer       (read_pointer),
    .read_ready         (read_ready),
    .rd_valid           (rd_valid),
    .rd_index           (rd_index),
    .rd_entry           (rd_entry),
    .drain_valid        (drain_valid),
    .drain_addr         (drain_addr),
    .drain_mask         (drain_mask),
    .drain_data         (drain_data),
    .drain_ready        (drain_ready),
    .drain_handshake    (drain_handshake),
    .readout_request    (readout_request),
    .readout_index      (readout_index),
    .readout_done       (readout_done),
    .readout_entry      (readout_entry)
  );

  // AXI4-LITE SLAVE
  sq_axi u_axi (
    .axi_clk         (axi_clk),
    .s_axi_aresetn   (s_axi_aresetn),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .forward_disable (forward_disable),
    .port_forward_disable (port_forward_disable),
    .head            (head),
    .commit          (commit),
    .tail            (tail),
    .search_head     (search_head),
    .counters        (counters),
    .error_flag      (error_flag),
    .counter_clear   (counter_clear),
    .error_clear     (error_clear),
    .readout_request (readout_request),
    .readout_index   (readout_index),
    .readout_done    (readout_done),
    .readout_entry   (readout_entry)
  );

  // COUNTERS
  sq_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .axi_edge        (axi_edge),
    .result_valid    ({res2_valid, res1_valid, res0_valid}),
    .result_forward  ({|res2_hit, |res1_hit, |res0_hit}),
    .result_replay   ({res2_replay, res1_replay, res0_replay}),
    .allocated       (allocated),
    .drain_handshake (drain_handshake),
    .flushed         (flushed),
    .error_count     (error_count),
    .counter_clear   (counter_clear),
    .error_clear     (error_clear),
    .counters        (counters),
    .error_flag      (error_flag)
  );

endmodule
