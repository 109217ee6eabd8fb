// Sizes and widths shared by the store queue's modules.
package sq_pkg;

  // QUEUE SIZE
  localparam int ENTRIES = 16;                      // entries per segment tile
  localparam int SEGMENTS = 8;
  localparam int QUEUE = ENTRIES * SEGMENTS;
  localparam int SLOT_BITS = $clog2(ENTRIES);
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int INDEX_BITS = SLOT_BITS + SEGMENT_BITS;
  localparam int POINTER_BITS = INDEX_BITS + 1;     // wrap bit and index

  // PORTS
  localparam int LOADS = 3;
  localparam int STORE_PORTS = 2;
  localparam int BYTES = 8;
  localparam int WORD_BITS = 41;                    // addr[43:3]
  localparam int DATA_BITS = 64;
  localparam int ENTRY_BITS = 2 + WORD_BITS + BYTES + DATA_BITS;

  // SCAN
  // The top's own 3,600 flops need ten chains to stay within 400 flops a chain.
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = SEGMENTS * TILE_CHAINS + TOP_CHAINS;

  // SEARCH WINDOW
  // A drained entry stays searchable for this many cycles after its handshake,
  // because the L1 makes a write visible to reads three cycles after it.
  localparam int DRAIN_DELAY = 3;

endpackage
