// Picks the youngest older store for one load and one byte lane in a segment.
module sq_tile_pick
  import sq_pkg::*;
(
  input  logic [ENTRIES-1:0]   match,         // older store writing this byte
  input  logic [ENTRIES-1:0]   first_pass,    // slots searched before the wrap
  input  logic [ENTRIES*8-1:0] entry_byte,
  input  logic [ENTRIES-1:0]   entry_ready,
  output logic                 hit,
  output logic                 ready,
  output logic                 wrap,
  output logic [7:0]           data
);

  localparam int LEVELS = (SLOT_BITS + 1) / 2;   // radix-4 levels

  logic [ENTRIES-1:0] near;
  logic [ENTRIES-1:0] far;
  logic [ENTRIES-1:0] near_from [LEVELS+1];      // OR of near from each slot upward
  logic [ENTRIES-1:0] far_from [LEVELS+1];
  logic [ENTRIES-1:0] near_above;
  logic [ENTRIES-1:0] far_above;
  logic               any_near;
  logic               any_far;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] select_ready;
  logic [ENTRIES-1:0] select_bit [8];

  assign near = match & first_pass;
  assign far = match & ~first_pass;

  // SUFFIX OR
  assign near_from[0] = near;
  assign far_from[0] = far;
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      logic [3:0] near_group;
      logic [3:0] far_group;

      for (genvar part = 0; part < 4; part++) begin : g_part
        if (slot + part * (1 << (2 * level)) < ENTRIES) begin : g_in
          assign near_group[part] = near_from[level][slot+part*(1<<(2*level))];
          assign far_group[part] = far_from[level][slot+part*(1<<(2*level))];
        end else begin : g_out
          assign near_group[part] = 1'b0;
          assign far_group[part] = 1'b0;
        end
      end

      assign near_from[level+1][slot] = |near_group;
      assign far_from[level+1][slot] = |far_group;
    end
  end

  assign near_above = {1'b0, near_from[LEVELS][ENTRIES-1:1]};
  assign far_above = {1'b0, far_from[LEVELS][ENTRIES-1:1]};
  assign any_near = near_from[LEVELS][0];
  assign any_far = far_from[LEVELS][0];

  // ONE-HOT SELECT
  assign select = (near & ~near_above) | (far & ~far_above & {ENTRIES{~any_near}});

  assign hit = any_near | any_far;
  assign wrap = any_far & ~any_near;

  // BYTE MUX
  assign select_ready = select & entry_ready;
  assign ready = |select_ready;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_slot
      assign select_bit[bit_index][slot] = select[slot] & entry_byte[8*slot+bit_index];
    end
    assign data[bit_index] = |select_bit[bit_index];
  end

endmodule
