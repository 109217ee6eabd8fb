`timescale 1ns/1ps

module mouhoun_sq_fourstate_tb;

  localparam real PERIOD = 1.176;
  localparam int  RESET_CYCLES = 4;      // minimum length of either reset

  // CLOCK, RESETS AND SCAN
  logic        clk = 0;
  logic        axi_clk_en = 1;
  logic        rst_n = 0;
  logic        s_axi_aresetn = 0;
  logic        scan_en = 0;
  logic [73:0] scan_in;
  wire  [73:0] scan_out;

  // LOAD REQUESTS AND RESULTS
  logic        ld0_valid = 0;
  logic [43:0] ld0_addr;
  logic [7:0]  ld0_mask;
  logic [7:0]  ld0_age;
  logic        ld1_valid = 0;
  logic [43:0] ld1_addr;
  logic [7:0]  ld1_mask;
  logic [7:0]  ld1_age;
  logic        ld2_valid = 0;
  logic [43:0] ld2_addr;
  logic [7:0]  ld2_mask;
  logic [7:0]  ld2_age;
  wire         res0_valid;
  wire  [63:0] res0_data;
  wire  [7:0]  res0_hit;
  wire         res0_replay;
  wire         res1_valid;
  wire  [63:0] res1_data;
  wire  [7:0]  res1_hit;
  wire         res1_replay;
  wire         res2_valid;
  wire  [63:0] res2_data;
  wire  [7:0]  res2_hit;
  wire         res2_replay;

  // STORE WRITES, RETIRE AND FLUSH
  logic        st0_valid = 0;
  logic        st0_alloc = 0;
  logic [6:0]  st0_index;
  logic [40:0] st0_addr;
  logic [7:0]  st0_mask;
  logic [63:0] st0_data;
  logic        st0_data_valid = 0;
  logic        st1_valid = 0;
  logic        st1_alloc = 0;
  logic [6:0]  st1_index;
  logic [40:0] st1_addr;
  logic [7:0]  st1_mask;
  logic [63:0] st1_data;
  logic        st1_data_valid = 0;
  wire  [7:0]  st_free;
  wire         sq_ready;
  logic [1:0]  rob_retire_count = 0;
  logic        rob_flush = 0;

  // DRAIN
  wire         drain_valid;
  wire  [40:0] drain_addr;
  wire  [7:0]  drain_mask;
  wire  [63:0] drain_data;
  logic        drain_ready = 0;

  // AXI4-LITE
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  mouhoun_sq dut (.*);

  // CLOCK
  // axi_clk_en is high in every other cycle and changes with the inputs.
  initial begin
    #0.001;
    forever begin
      #(PERIOD / 2.0) clk = 1;
      #(PERIOD / 2.0) clk = 0;
    end
  end

  always @(negedge clk) axi_clk_en <= ~axi_clk_en;

  // CONTROL OUTPUTS
  // Checked at every rising edge once the first reset has run its minimum length.
  bit checking = 0;
  int failures = 0;
  int results = 0;
  int hits = 0;
  int drains = 0;
  int responses = 0;

  task automatic check(input logic [31:0] value, input string name);
    if ($isunknown(value) && failures < 10) begin
      $display("fourstate: FAIL %s at %0t", name, $realtime);
      failures++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check(res0_valid, "res0_valid");
      check(res0_hit, "res0_hit");
      check(res0_replay, "res0_replay");
      check(res1_valid, "res1_valid");
      check(res1_hit, "res1_hit");
      check(res1_replay, "res1_replay");
      check(res2_valid, "res2_valid");
      check(res2_hit, "res2_hit");
      check(res2_replay, "res2_replay");
      check(st_free, "st_free");
      check(sq_ready, "sq_ready");
      check(drain_valid, "drain_valid");
      check(s_axi_awready, "s_axi_awready");
      check(s_axi_wready, "s_axi_wready");
      check(s_axi_bvalid, "s_axi_bvalid");
      check(s_axi_bresp, "s_axi_bresp");
      check(s_axi_arready, "s_axi_arready");
      check(s_axi_rvalid, "s_axi_rvalid");
      check(s_axi_rresp, "s_axi_rresp");
      results += res0_valid + res1_valid + res2_valid;
      hits += (|res0_hit) + (|res1_hit) + (|res2_hit);
      drains += drain_valid && drain_ready;
      responses += axi_clk_en && (s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready);
    end
  end

  // TRAFFIC
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic allocate(input logic [40:0] word, input logic [63:0] data);
    st0_valid = 1;
    st0_alloc = 1;
    st0_addr = word;
    st0_mask = 8'hff;
    st0_data = data;
    st0_data_valid = 1;
    cycles(1);
    st0_valid = 0;
    st0_alloc = 0;
    st0_data_valid = 0;
    st0_addr = 'x;
    st0_mask = 'x;
    st0_data = 'x;
  endtask

  task automatic load(input logic [40:0] word, input logic [7:0] age);
    ld0_valid = 1;
    ld0_addr = {word, 3'b000};
    ld0_mask = 8'h0f;
    ld0_age = age;
    ld1_valid = 1;
    ld1_addr = {word + 41'd1, 3'b000};
    ld1_mask = 8'hff;
    ld1_age = age;
    cycles(1);
    ld0_valid = 0;
    ld1_valid = 0;
    ld0_addr = 'x;
    ld0_mask = 'x;
    ld0_age = 'x;
    ld1_addr = 'x;
    ld1_mask = 'x;
    ld1_age = 'x;
  endtask

  // AXI inputs change only in the cycle after an axi_clk edge.
  task automatic axi_cycle();
    do @(posedge clk); while (!axi_clk_en);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    axi_cycle();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge clk);
      if (axi_clk_en) begin
        address_done |= s_axi_awready;
        data_done |= s_axi_wready;
        if (s_axi_bvalid) break;
      end
      @(negedge clk);
      if (address_done) begin
        s_axi_awvalid = 0;
        s_axi_awaddr = 'x;
      end
      if (data_done) begin
        s_axi_wvalid = 0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    axi_cycle();
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge clk);
      if (axi_clk_en && s_axi_rvalid) break;
      if (axi_clk_en && s_axi_arready) begin
        @(negedge clk);
        s_axi_arvalid = 0;
        s_axi_araddr = 'x;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  // MAIN
  // +skip_core_reset leaves rst_n high from the unknown start state, so
  // the check must fail.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($test$plusargs("skip_core_reset")) rst_n = 1;
    cycles(RESET_CYCLES);
    rst_n = 1;
    s_axi_aresetn = 1;
    checking = 1;
    wait (sq_ready === 1'b1);
    cycles(2);

    for (int i = 0; i < 6; i++) allocate(41'h100 + i, {8{8'h11 * i[7:0]}});
    load(41'h102, 8'd6);
    rob_retire_count = 2;
    drain_ready = 1;
    cycles(1);
    rob_retire_count = 0;
    load(41'h101, 8'd6);
    axi_write(12'h000, 32'h1);
    load(41'h103, 8'd6);
    axi_read(12'h004);
    axi_write(12'h00c, 32'h3);
    axi_read(12'h010);
    axi_write(12'h000, 32'h0);
    rob_flush = 1;
    cycles(1);
    rob_flush = 0;
    cycles(8);

    // AXI reset alone, then core reset alone in traffic
    s_axi_aresetn = 0;
    cycles(RESET_CYCLES);
    s_axi_aresetn = 1;
    allocate(41'h200, 64'h0123_4567_89ab_cdef);
    rob_retire_count = 1;
    cycles(1);
    rob_retire_count = 0;
    fork
      axi_read(12'h014);
      begin
        cycles(1);
        rst_n = 0;
        load(41'h200, 8'd3);
        cycles(RESET_CYCLES - 1);
        rst_n = 1;
      end
    join
    wait (sq_ready === 1'b1);
    cycles(1);
    allocate(41'h300, 64'h0);
    load(41'h300, 8'd1);
    cycles(10);

    $display("traffic: %0d results, %0d with hits, %0d drains, %0d AXI responses", results, hits, drains, responses);
    if (failures == 0) $display("fourstate: PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 400);
    $display("fourstate: FAIL timeout at %0t", $realtime);
    $finish;
  end

endmodule
