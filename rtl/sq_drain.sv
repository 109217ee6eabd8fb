// Drain of retired stores and entry readout through the tiles' read port.
module sq_drain
  import sq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              sq_ready,

  // DRAIN CANDIDATE
  output logic [POINTER_BITS-1:0]           read_pointer,
  input  logic [1:0]                        read_ready,      // read_pointer + 1 and read_pointer can drain

  // TILE READ PORT
  output logic                              rd_valid,
  output logic [INDEX_BITS-1:0]             rd_index,
  input  logic [SEGMENTS*ENTRY_BITS-1:0]    rd_entry,

  // DRAIN PORT
  output logic                              drain_valid,
  output logic [WORD_BITS-1:0]              drain_addr,
  output logic [BYTES-1:0]                  drain_mask,
  output logic [DATA_BITS-1:0]              drain_data,
  input  logic                              drain_ready,
  output logic                              drain_handshake,

  // ENTRY READOUT
  input  logic                              readout_request,  // level, held until readout_done
  input  logic [INDEX_BITS-1:0]             readout_index,
  output logic                              readout_done,
  output logic [ENTRY_BITS-1:0]             readout_entry
);

  // The read returns four cycles after the issue decision, and a slot freed by
  // a handshake is reissued in the same cycle, so four slots sustain one
  // drain a cycle.
  localparam int SLOTS = 4;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);
  localparam int PAYLOAD_BITS = WORD_BITS + BYTES + DATA_BITS;
  localparam int READ_STAGES = 3;                   // issue register, tile input, tile output

  logic                         readout_take;
  logic                         readout_busy;
  logic                         read_candidate;
  logic                         drain_issue;
  logic [SLOT_INDEX_BITS:0]     reserved;
  logic                         slot_free;

  logic [READ_STAGES-1:0]       drain_read;
  logic [READ_STAGES-1:0]       readout_read;
  logic [ENTRY_BITS-1:0]        return_entry;
  logic                         drain_return;
  logic                         readout_return;

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOT_INDEX_BITS-1:0]   write_slot;
  logic [SLOT_INDEX_BITS-1:0]   read_slot;
  logic [PAYLOAD_BITS-1:0]      slot_payload [SLOTS];
  logic [SLOTS-1:0]             slot_select;
  logic [PAYLOAD_BITS-1:0]      drain_payload;
  logic                         readout_clk;

  // ISSUE
  // The candidate flags were formed for the pointer of the previous cycle, so
  // the flag of the next entry applies after an issue. A readout takes the
  // read port ahead of the drain. It needs one cycle per AXI transfer, so the
  // drain loses at most one issue slot each time.
  assign drain_handshake = drain_valid & drain_ready;
  assign readout_take = readout_request & ~readout_busy & ~readout_done;
  assign slot_free = (reserved != (SLOT_INDEX_BITS+1)'(SLOTS)) | drain_handshake;
  assign read_candidate = drain_read[0] ? read_ready[1] : read_ready[0];
  assign drain_issue = read_candidate & slot_free & ~readout_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      reserved <= '0;
      rd_valid <= 1'b0;
      rd_index <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(drain_issue);
      reserved <= reserved + (SLOT_INDEX_BITS+1)'(drain_issue) - (SLOT_INDEX_BITS+1)'(drain_handshake);
      rd_valid <= drain_issue | readout_take;
      rd_index <= readout_take ? readout_index : read_pointer[INDEX_BITS-1:0];
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read <= '0;
      readout_read <= '0;
    end else begin
      drain_read <= {drain_read[READ_STAGES-2:0], drain_issue};
      readout_read <= {readout_read[READ_STAGES-2:0], readout_take};
    end
  end

  assign drain_return = drain_read[READ_STAGES-1];
  assign readout_return = readout_read[READ_STAGES-1];

  // RETURN OR
  // Every tile but the one holding the entry returns zero.
  always_comb begin
    return_entry = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      return_entry = return_entry | rd_entry[ENTRY_BITS*segment +: ENTRY_BITS];
    end
  end

  // DRAIN BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (drain_return && (write_slot == SLOT_INDEX_BITS'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end else if (drain_handshake && (read_slot == SLOT_INDEX_BITS'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      write_slot <= write_slot + SLOT_INDEX_BITS'(drain_return);
      read_slot <= read_slot + SLOT_INDEX_BITS'(drain_handshake);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                    slot_clk;
    logic [PAYLOAD_BITS-1:0] payload;

    sq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (drain_return & (write_slot == SLOT_INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= return_entry[PAYLOAD_BITS-1:0];
    end

    assign slot_payload[slot] = payload;

    assign slot_select[slot] = slot_valid[slot] & (read_slot == SLOT_INDEX_BITS'(slot));
  end

  // DRAIN PORT
  // The payload is zero while no slot is offered, so it is never unknown.
  always_comb begin
    drain_payload = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      drain_payload = drain_payload | ({PAYLOAD_BITS{slot_select[slot]}} & slot_payload[slot]);
    end
  end

  // Nothing is offered from the edge that takes a core reset, one cycle before
  // the buffer itself is cleared.
  assign drain_valid = sq_ready & (|slot_select);
  assign drain_addr = drain_payload[BYTES+DATA_BITS +: WORD_BITS];
  assign drain_mask = drain_payload[DATA_BITS +: BYTES];
  assign drain_data = drain_payload[DATA_BITS-1:0];

  // ENTRY READOUT
  // The done level stays until the AXI side drops its request. A return whose
  // request was dropped by an AXI reset is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      if (readout_take) begin
        readout_busy <= 1'b1;
      end else if (readout_return) begin
        readout_busy <= 1'b0;
      end
      if (!readout_request) begin
        readout_done <= 1'b0;
      end else if (readout_return) begin
        readout_done <= 1'b1;
      end
    end
  end

  sq_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_return),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout_entry <= return_entry;
  end

endmodule
