// AXI4-Lite register slave of the store queue on the divided clock.
module sq_axi
  import sq_pkg::*;
(
  input  logic                      axi_clk,
  input  logic                      s_axi_aresetn,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  // AXI4-LITE
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // REGISTERS
  output logic                      forward_disable,
  output logic [LOADS-1:0]          port_forward_disable,
  input  logic [POINTER_BITS-1:0]   head,
  input  logic [POINTER_BITS-1:0]   commit,
  input  logic [POINTER_BITS-1:0]   tail,
  input  logic [POINTER_BITS-1:0]   search_head,
  input  logic [223:0]              counters,
  input  logic                      error_flag,
  output logic [27:0]               counter_clear,    // byte strobes per counter
  output logic                      error_clear,

  // ENTRY READOUT
  output logic                      readout_request,
  output logic [INDEX_BITS-1:0]     readout_index,
  input  logic                      readout_done,
  input  logic [ENTRY_BITS-1:0]     readout_entry
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses, byte offset divided by four
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] POINTERS = 10'h001;
  localparam logic [9:0] ERROR = 10'h002;
  localparam logic [9:0] READ_INDEX = 10'h003;
  localparam logic [9:0] ENTRY_FIRST = 10'h004;
  localparam logic [9:0] COUNTER_FIRST = 10'h010;
  localparam int COUNTERS = 7;

  logic                     axi_run;
  logic                     port_open;
  logic [INDEX_BITS-1:0]    read_index;

  logic                     aw_held;
  logic [9:0]               aw_word_q;
  logic                     w_held;
  logic [31:0]              w_data_q;
  logic [3:0]               w_strb_q;
  logic                     aw_take;
  logic                     w_take;
  logic                     write_now;
  logic [9:0]               write_word;
  logic [31:0]              write_data;
  logic [3:0]               write_strb;
  logic [27:0]              clear_next;
  logic                     hold_clk;

  logic                     ar_take;
  logic [9:0]               read_word;
  logic                     read_entry;
  logic [1:0]               entry_word;
  logic [31:0]              register_data;
  logic [31:0]              entry_fields [4];
  logic [31:0]              entry_data;
  logic [31:0]              rdata_next;
  logic                     rdata_load;
  logic                     rdata_clk;
  logic                     unused_bits;

  // Byte offsets within a word and the upper write data bits have no function.
  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], write_data[31:INDEX_BITS]};

  // RESET AND READIES
  // No transfer is accepted while either domain is in reset.
  always_ff @(posedge axi_clk) begin
    axi_run <= s_axi_aresetn;
  end

  assign port_open = axi_run & core_rst_n;
  assign s_axi_awready = port_open & ~aw_held & ~s_axi_bvalid;
  assign s_axi_wready = port_open & ~w_held & ~s_axi_bvalid;
  assign s_axi_arready = port_open & ~s_axi_rvalid & ~readout_request;

  // WRITE CHANNEL
  // Address and data are taken in either order. The write is done at the edge
  // that completes the second of the two handshakes.
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign write_now = (aw_held | aw_take) & (w_held | w_take);
  assign write_word = aw_held ? aw_word_q : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data_q : s_axi_wdata;
  assign write_strb = w_held ? w_strb_q : s_axi_wstrb;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_held <= ~write_now & (aw_held | aw_take);
      w_held <= ~write_now & (w_held | w_take);
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = OKAY;

  sq_clock_gate u_hold_gate (
    .clk         (axi_clk),
    .enable      (aw_take | w_take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (aw_take) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      forward_disable <= 1'b0;
      port_forward_disable <= '0;
      read_index <= '0;
    end else if (write_now && write_strb[0]) begin
      if (write_word == CONTROL) begin
        forward_disable <= write_data[0];
        port_forward_disable <= write_data[LOADS:1];
      end
      if (write_word == READ_INDEX) begin
        read_index <= write_data[INDEX_BITS-1:0];
      end
    end
  end

  // CORE REQUESTS
  // A counter write clears the bytes that its strobes select. Each request
  // lasts one axi_clk cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_clear
    assign clear_next[4*index +: 4] = (write_now && (write_word == COUNTER_FIRST + 10'(index))) ? write_strb : 4'b0000;
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      counter_clear <= '0;
      error_clear <= 1'b0;
    end else begin
      counter_clear <= clear_next;
      error_clear <= write_now & (write_word == ERROR) & write_strb[0] & write_data[0];
    end
  end

  // READ CHANNEL
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign read_word = s_axi_araddr[11:2];
  assign read_entry = read_word[9:2] == ENTRY_FIRST[9:2];

  always_comb begin
    register_data = '0;
    case (read_word)
      CONTROL: register_data[LOADS:0] = {port_forward_disable, forward_disable};
      POINTERS: register_data = {search_head, tail, commit, head};
      ERROR: register_data[0] = error_flag;
      READ_INDEX: register_data[INDEX_BITS-1:0] = read_index;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_word == COUNTER_FIRST + 10'(index)) begin
            register_data = counters[32*index +: 32];
          end
        end
      end
    endcase
  end

  // ENTRY WORDS
  // The readout holds {valid, data_ready, addr[40:0], mask, data}.
  assign entry_fields[0] = readout_entry[31:0];
  assign entry_fields[1] = readout_entry[63:32];
  assign entry_fields[2] = readout_entry[DATA_BITS+BYTES +: 32];
  assign entry_fields[3] = {6'b0, readout_entry[ENTRY_BITS-2], readout_entry[ENTRY_BITS-1],
                            readout_entry[DATA_BITS +: BYTES], 7'b0,
                            readout_entry[DATA_BITS+BYTES+32 +: WORD_BITS-32]};
  assign entry_data = entry_fields[entry_word];

  // ENTRY READOUT
  // A readout still waiting when the core reset is taken ends with SLVERR.
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      readout_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (ar_take) begin
      readout_request <= read_entry;
      s_axi_rvalid <= ~read_entry;
      s_axi_rresp <= OKAY;
    end else if (readout_request && !core_rst_n) begin
      readout_request <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= SLVERR;
    end else if (readout_request && readout_done) begin
      readout_request <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      entry_word <= read_word[1:0];
      readout_index <= read_index;
    end
  end

  // READ DATA
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    if (ar_take && !read_entry) begin
      rdata_load = 1'b1;
      rdata_next = register_data;
    end else if (readout_request && !core_rst_n) begin
      rdata_load = 1'b1;
    end else if (readout_request && readout_done) begin
      rdata_load = 1'b1;
      rdata_next = entry_data;
    end
  end

  sq_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (rdata_load | ~s_axi_aresetn),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= rdata_next;
    end
  end

endmodule
