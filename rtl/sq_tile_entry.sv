// One store queue entry: state flops, update rules and clock gates.
module sq_tile_entry
  import sq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [STORE_PORTS-1:0]           write_hit,         // write port addresses this entry
  input  logic [STORE_PORTS-1:0]           write_alloc,
  input  logic [STORE_PORTS-1:0]           write_data_valid,
  input  logic [STORE_PORTS*WORD_BITS-1:0] write_addr,
  input  logic [STORE_PORTS*BYTES-1:0]     write_mask,
  input  logic [STORE_PORTS*DATA_BITS-1:0] write_data,
  input  logic                             clear,             // flush or release
  output logic                             valid,
  output logic                             data_ready,
  output logic [WORD_BITS-1:0]             addr,
  output logic [BYTES-1:0]                 mask,
  output logic [DATA_BITS-1:0]             data
);

  logic [STORE_PORTS-1:0] allocate;
  logic [STORE_PORTS-1:0] store_data;
  logic                   any_allocate;
  logic                   any_store_data;
  logic [WORD_BITS-1:0]   addr_next;
  logic [BYTES-1:0]       mask_next;
  logic [DATA_BITS-1:0]   data_next;
  logic [STORE_PORTS-1:0] ready_write;
  logic                   ready_next;
  logic                   address_clk;
  logic                   data_clk;

  assign allocate = write_hit & write_alloc;
  assign store_data = write_hit & write_data_valid;
  assign any_allocate = |allocate;
  assign any_store_data = |store_data;

  // PORT PRIORITY
  // Port 1 wins each field that both ports write.
  assign addr_next = allocate[1] ? write_addr[WORD_BITS +: WORD_BITS] : write_addr[0 +: WORD_BITS];
  assign mask_next = allocate[1] ? write_mask[BYTES +: BYTES] : write_mask[0 +: BYTES];
  assign data_next = store_data[1] ? write_data[DATA_BITS +: DATA_BITS] : write_data[0 +: DATA_BITS];
  assign ready_write = allocate | store_data;

  assign ready_next = ready_write[1] ? write_data_valid[1] : (ready_write[0] ? write_data_valid[0] : data_ready);

  // STATUS
  // An allocation sets valid over a clear of the same cycle. A data write leaves
  // valid alone, so a clear still takes effect beside it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (any_allocate) begin
      valid <= 1'b1;
    end else if (clear) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= ready_next;
    end
  end

  // ADDRESS AND MASK
  sq_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (any_allocate),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr <= addr_next;
    mask <= mask_next;
  end

  // DATA
  sq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_store_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_next;
  end

endmodule
