// Same-cycle store bypass of one load against the allocations of its own cycle.
module sq_load_bypass
  import sq_pkg::*;
(
  input  logic                                 load_valid,
  input  logic [WORD_BITS-1:0]                 load_word,
  input  logic [BYTES-1:0]                     load_mask,
  input  logic [POINTER_BITS-1:0]              load_age,
  input  logic [STORE_PORTS-1:0]               store_alloc,
  input  logic [STORE_PORTS*POINTER_BITS-1:0]  store_pointer,
  input  logic [STORE_PORTS*WORD_BITS-1:0]     store_word,
  input  logic [STORE_PORTS*BYTES-1:0]         store_mask,
  input  logic [STORE_PORTS*DATA_BITS-1:0]     store_data,
  input  logic [STORE_PORTS-1:0]               store_data_valid,
  output logic [BYTES-1:0]                     bypass_hit,
  output logic [DATA_BITS-1:0]                 bypass_data,     // zero in bytes without a hit
  output logic [BYTES-1:0]                     bypass_unready   // hit bytes whose store has no data yet
);

  // OLDER ALLOCATIONS TO THE SAME WORD
  logic [BYTES-1:0] port_hit [STORE_PORTS];

  for (genvar p = 0; p < STORE_PORTS; p++) begin : g_port
    logic [POINTER_BITS-1:0] distance;
    logic                    older;
    logic                    same_word;

    assign distance = load_age - store_pointer[p*POINTER_BITS +: POINTER_BITS];

    // Distances 1 to 127 have only index bits set and 128 only the wrap bit.
    assign older = distance[POINTER_BITS-1] ^ (|distance[POINTER_BITS-2:0]);

    assign same_word = load_word == store_word[p*WORD_BITS +: WORD_BITS];
    assign port_hit[p] = {BYTES{load_valid & store_alloc[p] & older & same_word}} & load_mask & store_mask[p*BYTES +: BYTES];
  end

  // ST1 OVER ST0
  logic [BYTES-1:0] take_first;
  logic [BYTES-1:0] take_second;

  assign take_second = port_hit[1];
  assign take_first = port_hit[0] & ~port_hit[1];

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    assign bypass_data[b*8 +: 8] = ({8{take_second[b]}} & store_data[DATA_BITS + b*8 +: 8]) | ({8{take_first[b]}} & store_data[b*8 +: 8]);
    assign bypass_unready[b] = (take_second[b] & ~store_data_valid[1]) | (take_first[b] & ~store_data_valid[0]);
  end

  assign bypass_hit = port_hit[0] | port_hit[1];

endmodule
