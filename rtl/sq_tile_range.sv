// Marks the entries of one segment that lie in the pointer range [first, last).
module sq_tile_range
  import sq_pkg::*;
(
  input  logic [SEGMENT_BITS-1:0] segment,
  input  logic [POINTER_BITS-1:0] first,
  input  logic [POINTER_BITS-1:0] last,
  output logic [ENTRIES-1:0]      in_range
);

  logic [SEGMENT_BITS-1:0] first_segment;
  logic [SLOT_BITS-1:0]    first_slot;
  logic [SEGMENT_BITS-1:0] last_segment;
  logic [SLOT_BITS-1:0]    last_slot;
  logic                    wrapped;
  logic                    past_first_segment;
  logic                    at_first_segment;
  logic                    before_last_segment;
  logic                    at_last_segment;
  logic [ENTRIES-1:0]      from_first_slot;
  logic [ENTRIES-1:0]      below_last_slot;
  logic [ENTRIES-1:0]      from_first;
  logic [ENTRIES-1:0]      below_last;

  assign first_segment = first[INDEX_BITS-1:SLOT_BITS];
  assign first_slot = first[SLOT_BITS-1:0];
  assign last_segment = last[INDEX_BITS-1:SLOT_BITS];
  assign last_slot = last[SLOT_BITS-1:0];

  // SEGMENT COMPARE
  assign past_first_segment = segment > first_segment;
  assign at_first_segment = segment == first_segment;
  assign before_last_segment = segment < last_segment;
  assign at_last_segment = segment == last_segment;

  // SLOT THERMOMETERS
  assign from_first_slot = {ENTRIES{1'b1}} << first_slot;
  assign below_last_slot = ~({ENTRIES{1'b1}} << last_slot);
  assign from_first = {ENTRIES{past_first_segment}} | ({ENTRIES{at_first_segment}} & from_first_slot);
  assign below_last = {ENTRIES{before_last_segment}} | ({ENTRIES{at_last_segment}} & below_last_slot);

  // RANGE
  // Pointers at most 128 apart run past index 127 exactly when their wrap bits
  // differ. Equal indices then mean the whole queue, and with equal wrap bits an
  // empty range, so no subtraction is needed.
  assign wrapped = first[INDEX_BITS] ^ last[INDEX_BITS];
  assign in_range = wrapped ? (from_first | below_last) : (from_first & below_last);

endmodule
