// Load search pipeline of the top, from the load ports to the result ports.
module sq_load_path
  import sq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                sq_ready,

  // LOAD REQUESTS
  input  logic                                ld0_valid,
  input  logic [43:0]                         ld0_addr,
  input  logic [BYTES-1:0]                    ld0_mask,
  input  logic [POINTER_BITS-1:0]             ld0_age,
  input  logic                                ld1_valid,
  input  logic [43:0]                         ld1_addr,
  input  logic [BYTES-1:0]                    ld1_mask,
  input  logic [POINTER_BITS-1:0]             ld1_age,
  input  logic                                ld2_valid,
  input  logic [43:0]                         ld2_addr,
  input  logic [BYTES-1:0]                    ld2_mask,
  input  logic [POINTER_BITS-1:0]             ld2_age,
  input  logic [POINTER_BITS-1:0]             search_head,
  input  logic                                forward_disable,
  input  logic [LOADS-1:0]                    port_forward_disable,

  // ALLOCATIONS OF THE LOADS' CYCLE
  input  logic [STORE_PORTS-1:0]              bypass_alloc,
  input  logic [STORE_PORTS*POINTER_BITS-1:0] bypass_pointer,
  input  logic [STORE_PORTS*WORD_BITS-1:0]    bypass_addr,
  input  logic [STORE_PORTS*BYTES-1:0]        bypass_mask,
  input  logic [STORE_PORTS*DATA_BITS-1:0]    bypass_data,
  input  logic [STORE_PORTS-1:0]              bypass_data_valid,

  // TILE CANDIDATES
  input  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_hit,
  input  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_ready,
  input  logic [SEGMENTS*LOADS*BYTES-1:0]     cand_wrap,
  input  logic [SEGMENTS*LOADS*DATA_BITS-1:0] cand_data,

  // LOAD BROADCAST
  output logic [LOADS-1:0]                    tile_ld_valid,
  output logic [LOADS*WORD_BITS-1:0]          tile_ld_addr,
  output logic [LOADS*BYTES-1:0]              tile_ld_mask,
  output logic [LOADS*POINTER_BITS-1:0]       tile_ld_age,
  output logic [POINTER_BITS-1:0]             tile_search_head,

  // RESULTS
  output logic                                res0_valid,
  output logic [DATA_BITS-1:0]                res0_data,
  output logic [BYTES-1:0]                    res0_hit,
  output logic                                res0_replay,
  output logic                                res1_valid,
  output logic [DATA_BITS-1:0]                res1_data,
  output logic [BYTES-1:0]                    res1_hit,
  output logic                                res1_replay,
  output logic                                res2_valid,
  output logic [DATA_BITS-1:0]                res2_data,
  output logic [BYTES-1:0]                    res2_hit,
  output logic                                res2_replay
);

  localparam int RANK_BITS = SEGMENT_BITS + 1;
  localparam int LANES = LOADS * BYTES;
  localparam int GROUPS = 3;

  // LOAD PORTS
  logic [LOADS-1:0]        load_valid;
  logic [WORD_BITS-1:0]    load_word [LOADS];
  logic [BYTES-1:0]        load_mask [LOADS];
  logic [POINTER_BITS-1:0] load_age  [LOADS];

  assign load_valid = {ld2_valid, ld1_valid, ld0_valid};
  assign load_word[0] = ld0_addr[43:3];
  assign load_word[1] = ld1_addr[43:3];
  assign load_word[2] = ld2_addr[43:3];
  assign load_mask[0] = ld0_mask;
  assign load_mask[1] = ld1_mask;
  assign load_mask[2] = ld2_mask;
  assign load_age[0] = ld0_age;
  assign load_age[1] = ld1_age;
  assign load_age[2] = ld2_age;

  // S1 LOAD REGISTERS
  logic [LOADS-1:0]        s1_valid;
  logic [WORD_BITS-1:0]    s1_word [LOADS];
  logic [BYTES-1:0]        s1_mask [LOADS];
  logic [POINTER_BITS-1:0] s1_age  [LOADS];
  logic [POINTER_BITS-1:0] s1_search_head;
  logic                    s1_forward_disable;
  logic [LOADS-1:0]        s1_port_disable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= load_valid & {LOADS{sq_ready}};
    end
  end

  always_ff @(posedge clk) begin
    s1_search_head <= search_head;
    s1_forward_disable <= forward_disable;
    s1_port_disable <= port_forward_disable;
  end

  // The payload loads only with a valid load, so the broadcast to the tiles holds
  // still between loads.
  for (genvar k = 0; k < LOADS; k++) begin : g_s1
    logic                    load_enable;
    logic                    load_clk;
    logic [WORD_BITS-1:0]    word;
    logic [BYTES-1:0]        mask;
    logic [POINTER_BITS-1:0] age;

    assign load_enable = load_valid[k] & sq_ready;

    sq_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      word <= load_word[k];
      mask <= load_mask[k];
      age <= load_age[k];
    end

    assign s1_word[k] = word;
    assign s1_mask[k] = mask;
    assign s1_age[k] = age;

    assign tile_ld_addr[k*WORD_BITS +: WORD_BITS] = s1_word[k];
    assign tile_ld_mask[k*BYTES +: BYTES] = s1_mask[k];
    assign tile_ld_age[k*POINTER_BITS +: POINTER_BITS] = s1_age[k];
  end

  assign tile_ld_valid = s1_valid;
  assign tile_search_head = s1_search_head;

  // S2 SAME-CYCLE BYPASS
  logic [LOADS-1:0]              s2_valid;
  logic                          s2_forward_disable;
  logic [LOADS-1:0]              s2_port_disable;
  logic [LOADS*SEGMENT_BITS-1:0] s2_age_segment;
  logic [LOADS*BYTES-1:0]        s2_bypass_hit;
  logic [LOADS*DATA_BITS-1:0]    s2_bypass_data;
  logic [LOADS*BYTES-1:0]        s2_bypass_unready;

  for (genvar k = 0; k < LOADS; k++) begin : g_s2
    logic [BYTES-1:0]        bypass_hit;
    logic [DATA_BITS-1:0]    bypass_word_data;
    logic [BYTES-1:0]        bypass_unready;
    logic [SEGMENT_BITS-1:0] age_segment;

    sq_load_bypass u_bypass (
      .load_valid       (s1_valid[k]),
      .load_word        (s1_word[k]),
      .load_mask        (s1_mask[k]),
      .load_age         (s1_age[k]),
      .store_alloc      (bypass_alloc),
      .store_pointer    (bypass_pointer),
      .store_word       (bypass_addr),
      .store_mask       (bypass_mask),
      .store_data       (bypass_data),
      .store_data_valid (bypass_data_valid),
      .bypass_hit       (bypass_hit),
      .bypass_data      (bypass_word_data),
      .bypass_unready   (bypass_unready)
    );

    // Segment of age - 1, one lower when age is the first slot of its segment.
    assign age_segment = s1_age[k][INDEX_BITS-1:SLOT_BITS] - SEGMENT_BITS'(s1_age[k][SLOT_BITS-1:0] == '0);

    always_ff @(posedge clk) begin
      s2_age_segment[k*SEGMENT_BITS +: SEGMENT_BITS] <= age_segment;
      s2_bypass_hit[k*BYTES +: BYTES] <= bypass_hit;
      s2_bypass_data[k*DATA_BITS +: DATA_BITS] <= bypass_word_data;
      s2_bypass_unready[k*BYTES +: BYTES] <= bypass_unready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_forward_disable <= s1_forward_disable;
    s2_port_disable <= s1_port_disable;
  end

  // S3 AND S4 CARRY
  logic [LOADS-1:0]           s3_valid;
  logic [LOADS-1:0]           s4_valid;
  logic                       s3_forward_disable;
  logic                       s4_forward_disable;
  logic [LOADS-1:0]           s3_port_disable;
  logic [LOADS-1:0]           s4_port_disable;
  logic [LOADS*BYTES-1:0]     s3_bypass_hit;
  logic [LOADS*BYTES-1:0]     s4_bypass_hit;
  logic [LOADS*DATA_BITS-1:0] s3_bypass_data;
  logic [LOADS*DATA_BITS-1:0] s4_bypass_data;
  logic [LOADS-1:0]           s3_bypass_unready;
  logic [LOADS-1:0]           s4_bypass_unready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= '0;
      s4_valid <= '0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // The bypass bytes without data are reduced to one bit here rather than in S2,
  // because the store bus reaches S2 late.
  for (genvar k = 0; k < LOADS; k++) begin : g_s3
    always_ff @(posedge clk) begin
      s3_bypass_unready[k] <= |s2_bypass_unready[k*BYTES +: BYTES];
    end
  end

  always_ff @(posedge clk) begin
    s3_forward_disable <= s2_forward_disable;
    s4_forward_disable <= s3_forward_disable;
    s3_port_disable <= s2_port_disable;
    s4_port_disable <= s3_port_disable;
    s3_bypass_hit <= s2_bypass_hit;
    s4_bypass_hit <= s3_bypass_hit;
    s3_bypass_data <= s2_bypass_data;
    s4_bypass_data <= s3_bypass_data;
    s4_bypass_unready <= s3_bypass_unready;
  end

  // S4 PICK GROUPS
  localparam int SEGMENT_DATA = LOADS * DATA_BITS;

  logic [LANES-1:0]           pick_hit   [GROUPS];
  logic [LANES-1:0]           pick_ready [GROUPS];
  logic [LANES*RANK_BITS-1:0] pick_rank  [GROUPS];
  logic [LOADS*DATA_BITS-1:0] pick_data  [GROUPS];

  sq_pick_group #(
    .FIRST_SEGMENT (0),
    .SEGMENT_COUNT (2)
  ) u_pick_west0 (
    .clk         (clk),
    .age_segment (s2_age_segment),
    .cand_hit    (cand_hit[0 +: 2*LANES]),
    .cand_ready  (cand_ready[0 +: 2*LANES]),
    .cand_wrap   (cand_wrap[0 +: 2*LANES]),
    .cand_data   (cand_data[0 +: 2*SEGMENT_DATA]),
    .pick_hit    (pick_hit[0]),
    .pick_ready  (pick_ready[0]),
    .pick_rank   (pick_rank[0]),
    .pick_data   (pick_data[0])
  );

  sq_pick_group #(
    .FIRST_SEGMENT (2),
    .SEGMENT_COUNT (2)
  ) u_pick_west1 (
    .clk         (clk),
    .age_segment (s2_age_segment),
    .cand_hit    (cand_hit[2*LANES +: 2*LANES]),
    .cand_ready  (cand_ready[2*LANES +: 2*LANES]),
    .cand_wrap   (cand_wrap[2*LANES +: 2*LANES]),
    .cand_data   (cand_data[2*SEGMENT_DATA +: 2*SEGMENT_DATA]),
    .pick_hit    (pick_hit[1]),
    .pick_ready  (pick_ready[1]),
    .pick_rank   (pick_rank[1]),
    .pick_data   (pick_data[1])
  );

  sq_pick_group #(
    .FIRST_SEGMENT (4),
    .SEGMENT_COUNT (4)
  ) u_pick_east (
    .clk         (clk),
    .age_segment (s2_age_segment),
    .cand_hit    (cand_hit[4*LANES +: 4*LANES]),
    .cand_ready  (cand_ready[4*LANES +: 4*LANES]),
    .cand_wrap   (cand_wrap[4*LANES +: 4*LANES]),
    .cand_data   (cand_data[4*SEGMENT_DATA +: 4*SEGMENT_DATA]),
    .pick_hit    (pick_hit[2]),
    .pick_ready  (pick_ready[2]),
    .pick_rank   (pick_rank[2]),
    .pick_data   (pick_data[2])
  );

  // S5 MERGE AND RESULT REGISTERS
  logic [LOADS-1:0]     result_valid;
  logic [BYTES-1:0]     result_hit  [LOADS];
  logic [DATA_BITS-1:0] result_data [LOADS];
  logic [LOADS-1:0]     result_replay;

  for (genvar k = 0; k < LOADS; k++) begin : g_s5
    logic [GROUPS*BYTES-1:0]           group_hit;
    logic [GROUPS*BYTES-1:0]           group_ready;
    logic [GROUPS*BYTES*RANK_BITS-1:0] group_rank;
    logic [GROUPS*DATA_BITS-1:0]       group_data;
    logic [BYTES-1:0]                  merged_hit;
    logic [DATA_BITS-1:0]              merged_data;
    logic                              merged_replay;
    logic                              live;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_hit[g*BYTES +: BYTES] = pick_hit[g][k*BYTES +: BYTES];
      assign group_ready[g*BYTES +: BYTES] = pick_ready[g][k*BYTES +: BYTES];
      assign group_rank[g*BYTES*RANK_BITS +: BYTES*RANK_BITS] = pick_rank[g][k*BYTES*RANK_BITS +: BYTES*RANK_BITS];
      assign group_data[g*DATA_BITS +: DATA_BITS] = pick_data[g][k*DATA_BITS +: DATA_BITS];
    end

    // Reset enters the merge through the valid, which clears every result bit
    // without a gate after the byte merge.
    assign live = s4_valid[k] & rst_n;

    sq_load_merge #(
      .GROUPS (GROUPS)
    ) u_merge (
      .valid           (live),
      .forward_disable (s4_forward_disable | s4_port_disable[k]),
      .bypass_hit      (s4_bypass_hit[k*BYTES +: BYTES]),
      .bypass_data     (s4_bypass_data[k*DATA_BITS +: DATA_BITS]),
      .bypass_unready  (s4_bypass_unready[k]),
      .pick_hit        (group_hit),
      .pick_ready      (group_ready),
      .pick_rank       (group_rank),
      .pick_data       (group_data),
      .result_hit      (merged_hit),
      .result_data     (merged_data),
      .result_replay   (merged_replay)
    );

    always_ff @(posedge clk) begin
      result_valid[k] <= live;
      result_hit[k] <= merged_hit;
      result_data[k] <= merged_data;
      result_replay[k] <= merged_replay;
    end
  end

  // RESULT PORTS
  // The result registers clear one edge after the core reset is taken, so the
  // ports are also held at zero by sq_ready, which falls at that edge.
  assign res0_valid = result_valid[0] & sq_ready;
  assign res0_data = result_data[0] & {DATA_BITS{sq_ready}};
  assign res0_hit = result_hit[0] & {BYTES{sq_ready}};
  assign res0_replay = result_replay[0] & sq_ready;
  assign res1_valid = result_valid[1] & sq_ready;
  assign res1_data = result_data[1] & {DATA_BITS{sq_ready}};
  assign res1_hit = result_hit[1] & {BYTES{sq_ready}};
  assign res1_replay = result_replay[1] & sq_ready;
  assign res2_valid = result_valid[2] & sq_ready;
  assign res2_data = result_data[2] & {DATA_BITS{sq_ready}};
  assign res2_hit = result_hit[2] & {BYTES{sq_ready}};
  assign res2_replay = result_replay[2] & sq_ready;

endmodule
