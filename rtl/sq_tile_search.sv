// Compares one load with every entry of the segment and picks a candidate per byte.
module sq_tile_search
  import sq_pkg::*;
(
  input  logic [SEGMENT_BITS-1:0]      segment,
  input  logic                         load_valid,
  input  logic [WORD_BITS-1:0]         load_addr,
  input  logic [BYTES-1:0]             load_mask,
  input  logic [POINTER_BITS-1:0]      load_age,
  input  logic [POINTER_BITS-1:0]      search_head,
  input  logic [ENTRIES-1:0]           entry_valid,
  input  logic [ENTRIES-1:0]           entry_ready,
  input  logic [ENTRIES*WORD_BITS-1:0] entry_addr,
  input  logic [ENTRIES*BYTES-1:0]     entry_mask,
  input  logic [ENTRIES*DATA_BITS-1:0] entry_data,
  output logic [BYTES-1:0]             hit,
  output logic [BYTES-1:0]             ready,
  output logic [BYTES-1:0]             wrap,
  output logic [DATA_BITS-1:0]         data
);

  logic [ENTRIES-1:0]      older;
  logic [ENTRIES-1:0]      word_match;
  logic [SEGMENT_BITS-1:0] age_segment;
  logic [SLOT_BITS-1:0]    age_slot;
  logic                    holds_age_minus_one;
  logic [ENTRIES-1:0]      first_pass;

  // AGE WINDOW
  sq_tile_range u_window (
    .segment  (segment),
    .first    (search_head),
    .last     (load_age),
    .in_range (older)
  );

  // WORD COMPARE
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_compare
    assign word_match[slot] = load_valid & entry_valid[slot] & older[slot] & (entry_addr[WORD_BITS*slot +: WORD_BITS] == load_addr);
  end

  // PRIORITY START
  // When the age sits in slot 0, age-1 is the top slot of the segment below, so
  // no segment searches in two passes.
  assign age_segment = load_age[INDEX_BITS-1:SLOT_BITS];
  assign age_slot = load_age[SLOT_BITS-1:0];
  assign holds_age_minus_one = (segment == age_segment) & (age_slot != '0);

  assign first_pass = {ENTRIES{~holds_age_minus_one}} | ~({ENTRIES{1'b1}} << age_slot);

  // BYTE PICKS
  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
    logic [ENTRIES-1:0]   byte_match;
    logic [ENTRIES*8-1:0] entry_byte;

    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      assign byte_match[slot] = word_match[slot] & entry_mask[BYTES*slot+byte_index] & load_mask[byte_index];
      assign entry_byte[8*slot +: 8] = entry_data[DATA_BITS*slot+8*byte_index +: 8];
    end

    sq_tile_pick u_pick (
      .match       (byte_match),
      .first_pass  (first_pass),
      .entry_byte  (entry_byte),
      .entry_ready (entry_ready),
      .hit         (hit[byte_index]),
      .ready       (ready[byte_index]),
      .wrap        (wrap[byte_index]),
      .data        (data[8*byte_index +: 8])
    );
  end

endmodule
