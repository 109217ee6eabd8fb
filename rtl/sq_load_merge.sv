// Last pick of one load: bypass over the partial picks, byte merge, hit mask and replay.
module sq_load_merge
  import sq_pkg::*;
#(
  parameter int GROUPS = 3
) (
  input  logic                                     valid,
  input  logic                                     forward_disable,
  input  logic [BYTES-1:0]                         bypass_hit,
  input  logic [DATA_BITS-1:0]                     bypass_data,     // zero in bytes without a hit
  input  logic                                     bypass_unready,
  input  logic [GROUPS*BYTES-1:0]                  pick_hit,
  input  logic [GROUPS*BYTES-1:0]                  pick_ready,
  input  logic [GROUPS*BYTES*(SEGMENT_BITS+1)-1:0] pick_rank,
  input  logic [GROUPS*DATA_BITS-1:0]              pick_data,
  output logic [BYTES-1:0]                         result_hit,
  output logic [DATA_BITS-1:0]                     result_data,
  output logic                                     result_replay
);

  localparam int RANK_BITS = SEGMENT_BITS + 1;

  // PICK PER BYTE
  logic [BYTES-1:0]     match;
  logic [BYTES-1:0]     unready;
  logic [DATA_BITS-1:0] forward_data;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    logic [GROUPS-1:0]    hit;
    logic [GROUPS-1:0]    ready;
    logic [RANK_BITS-1:0] rank [GROUPS];
    logic [7:0]           data [GROUPS];
    logic [GROUPS-1:0]    beaten_by [GROUPS];  // [g][h]: h outranks g
    logic [GROUPS-1:0]    win;
    logic                 bypass_byte;
    logic [7:0]           win_data;

    assign bypass_byte = bypass_hit[b];

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        hit[g] = pick_hit[g*BYTES + b];
        ready[g] = pick_ready[g*BYTES + b];
        rank[g] = pick_rank[(g*BYTES + b)*RANK_BITS +: RANK_BITS];
        data[g] = pick_data[g*DATA_BITS + b*8 +: 8];
      end
    end

    // Ranks of two hits never tie, because every segment gives one candidate.
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int h = 0; h < GROUPS; h++) begin
          if (h == g) begin
            beaten_by[g][h] = 1'b0;
          end else begin
            beaten_by[g][h] = hit[h] & (rank[h] < rank[g]);
          end
        end
        win[g] = hit[g] & ~bypass_byte & ~(|beaten_by[g]);
      end
    end

    always_comb begin
      win_data = '0;
      for (int g = 0; g < GROUPS; g++) begin
        win_data = win_data | ({8{win[g]}} & data[g]);
      end
    end

    assign match[b] = bypass_byte | (|hit);
    assign unready[b] = |(win & ~ready);
    assign forward_data[b*8 +: 8] = bypass_data[b*8 +: 8] | win_data;
  end

  // REPLAY AND BYTE MASK
  logic keep;

  assign result_replay = valid & (forward_disable ? (|match) : (bypass_unready | (|unready)));
  assign keep = valid & ~result_replay;
  assign result_hit = {BYTES{keep}} & match;

  for (genvar b = 0; b < BYTES; b++) begin : g_data
    assign result_data[b*8 +: 8] = {8{keep}} & forward_data[b*8 +: 8];
  end

endmodule
