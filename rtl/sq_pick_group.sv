// Partial pick of the youngest older store across a group of neighbouring segments.
module sq_pick_group
  import sq_pkg::*;
#(
  parameter int FIRST_SEGMENT = 0,
  parameter int SEGMENT_COUNT = 2
) (
  input  logic                                     clk,
  input  logic [LOADS*SEGMENT_BITS-1:0]            age_segment,  // segment of age - 1, S2
  input  logic [SEGMENT_COUNT*LOADS*BYTES-1:0]     cand_hit,
  input  logic [SEGMENT_COUNT*LOADS*BYTES-1:0]     cand_ready,
  input  logic [SEGMENT_COUNT*LOADS*BYTES-1:0]     cand_wrap,
  input  logic [SEGMENT_COUNT*LOADS*DATA_BITS-1:0] cand_data,
  output logic [LOADS*BYTES-1:0]                   pick_hit,
  output logic [LOADS*BYTES-1:0]                   pick_ready,
  output logic [LOADS*BYTES*(SEGMENT_BITS+1)-1:0]  pick_rank,
  output logic [LOADS*DATA_BITS-1:0]               pick_data
);

  localparam int RANK_BITS = SEGMENT_BITS + 1;
  localparam int LANES = LOADS * BYTES;
  localparam logic [RANK_BITS-1:0] WRAP_RANK = RANK_BITS'(SEGMENTS);

  // S3 AGE SEGMENT
  // Each group registers its own copy so that the rank order is decoded beside the
  // pick and only the candidates cross the spine in this cycle.
  logic [LOADS*SEGMENT_BITS-1:0] s3_age_segment;

  always_ff @(posedge clk) begin
    s3_age_segment <= age_segment;
  end

  // RANK ORDER WITHOUT WRAP
  logic [SEGMENT_BITS-1:0] base_rank [LOADS][SEGMENT_COUNT];
  logic                    ahead     [LOADS][SEGMENT_COUNT][SEGMENT_COUNT];  // [k][j][i]: j ranks before i

  always_comb begin
    for (int k = 0; k < LOADS; k++) begin
      for (int i = 0; i < SEGMENT_COUNT; i++) begin
        base_rank[k][i] = s3_age_segment[k*SEGMENT_BITS +: SEGMENT_BITS] - SEGMENT_BITS'(FIRST_SEGMENT + i);
      end
    end

    for (int k = 0; k < LOADS; k++) begin
      for (int j = 0; j < SEGMENT_COUNT; j++) begin
        for (int i = 0; i < SEGMENT_COUNT; i++) begin
          ahead[k][j][i] = base_rank[k][j] < base_rank[k][i];
        end
      end
    end
  end

  // PICK PER LOAD AND BYTE
  // Every candidate is checked against every other one in parallel, which gives a
  // one-hot select in a few gate levels instead of a chain of two-way merges.
  logic [LANES-1:0]           next_hit;
  logic [LANES-1:0]           next_ready;
  logic [LANES*RANK_BITS-1:0] next_rank;
  logic [LOADS*DATA_BITS-1:0] next_data;

  for (genvar k = 0; k < LOADS; k++) begin : g_load
    for (genvar b = 0; b < BYTES; b++) begin : g_byte
      localparam int LANE = k * BYTES + b;

      logic [SEGMENT_COUNT-1:0] hit;
      logic [SEGMENT_COUNT-1:0] ready;
      logic [SEGMENT_COUNT-1:0] wrap;
      logic [7:0]               data [SEGMENT_COUNT];
      logic [SEGMENT_COUNT-1:0] beaten_by [SEGMENT_COUNT];  // [i][j]: j outranks i
      logic [SEGMENT_COUNT-1:0] win;
      logic [7:0]               win_data;
      logic [RANK_BITS-1:0]     win_rank;

      always_comb begin
        for (int i = 0; i < SEGMENT_COUNT; i++) begin
          hit[i] = cand_hit[i*LANES + LANE];
          ready[i] = cand_ready[i*LANES + LANE];
          wrap[i] = cand_wrap[i*LANES + LANE];
          data[i] = cand_data[i*LOADS*DATA_BITS + k*DATA_BITS + b*8 +: 8];
        end
      end

      // A wrap candidate ranks after every other candidate.
      always_comb begin
        for (int i = 0; i < SEGMENT_COUNT; i++) begin
          for (int j = 0; j < SEGMENT_COUNT; j++) begin
            if (j == i) begin
              beaten_by[i][j] = 1'b0;
            end else begin
              beaten_by[i][j] = hit[j] & ~wrap[j] & (wrap[i] | ahead[k][j][i]);
            end
          end
          win[i] = hit[i] & ~(|beaten_by[i]);
        end
      end

      always_comb begin
        win_data = '0;
        win_rank = '0;
        for (int i = 0; i < SEGMENT_COUNT; i++) begin
          win_data = win_data | ({8{win[i]}} & data[i]);
          win_rank = win_rank | ({RANK_BITS{win[i]}} & (wrap[i] ? WRAP_RANK : {1'b0, base_rank[k][i]}));
        end
      end

      assign next_hit[LANE] = |hit;
      assign next_ready[LANE] = |(win & ready);
      assign next_rank[LANE*RANK_BITS +: RANK_BITS] = win_rank;
      assign next_data[k*DATA_BITS + b*8 +: 8] = win_data;
    end
  end

  // S4 REGISTERS
  always_ff @(posedge clk) begin
    pick_hit <= next_hit;
    pick_ready <= next_ready;
    pick_rank <= next_rank;
    pick_data <= next_data;
  end

endmodule
