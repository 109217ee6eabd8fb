`timescale 1ns/1ps

module mouhoun_sq_tb;
  import sq_ref_pkg::*;
  import sq_bench_pkg::*;


  // CLOCK, RESETS AND SCAN
  real         period_ns = 1.176;
  logic        clk = 0;
  logic        axi_clk_en = 0;
  logic        rst_n = 0;
  logic        s_axi_aresetn = 0;
  logic        scan_en = 0;
  logic [73:0] scan_in = '0;
  wire  [73:0] scan_out;

  // LOAD REQUESTS AND RESULTS
  logic        ld0_valid = 0;
  logic [43:0] ld0_addr = '0;
  logic [7:0]  ld0_mask = '0;
  logic [7:0]  ld0_age = '0;
  logic        ld1_valid = 0;
  logic [43:0] ld1_addr = '0;
  logic [7:0]  ld1_mask = '0;
  logic [7:0]  ld1_age = '0;
  logic        ld2_valid = 0;
  logic [43:0] ld2_addr = '0;
  logic [7:0]  ld2_mask = '0;
  logic [7:0]  ld2_age = '0;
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
  logic [6:0]  st0_index = '0;
  logic [40:0] st0_addr = '0;
  logic [7:0]  st0_mask = '0;
  logic [63:0] st0_data = '0;
  logic        st0_data_valid = 0;
  logic        st1_valid = 0;
  logic        st1_alloc = 0;
  logic [6:0]  st1_index = '0;
  logic [40:0] st1_addr = '0;
  logic [7:0]  st1_mask = '0;
  logic [63:0] st1_data = '0;
  logic        st1_data_valid = 0;
  wire  [7:0]  st_free;
  wire         sq_ready;
  logic [1:0]  rob_retire_count = '0;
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
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  mouhoun_sq dut (.*);

  sq_bench     bench;
  string       test_name = "workload";
  string       tests [$];
  string       failed = "";        // tests that failed so far
  int unsigned seed = 1;
  int          max_errors = 5;
  longint      watchdog_cycles = 30000;

  // CYCLE
  // Inputs change at the falling edge, and outputs are sampled a quarter period later.
  initial begin
    wait (bench != null);
    forever begin
      @(negedge clk);
      bench.begin_cycle();
      axi_clk_en = bench.cur_en;
      rst_n = bench.cur_rst_n;
      s_axi_aresetn = bench.cur_aresetn;
      ld0_valid = bench.applied.ld_valid[0];
      ld0_addr = bench.applied.ld_addr[0];
      ld0_mask = bench.applied.ld_mask[0];
      ld0_age = bench.applied.ld_age[0];
      ld1_valid = bench.applied.ld_valid[1];
      ld1_addr = bench.applied.ld_addr[1];
      ld1_mask = bench.applied.ld_mask[1];
      ld1_age = bench.applied.ld_age[1];
      ld2_valid = bench.applied.ld_valid[2];
      ld2_addr = bench.applied.ld_addr[2];
      ld2_mask = bench.applied.ld_mask[2];
      ld2_age = bench.applied.ld_age[2];
      st0_valid = bench.applied.st_valid[0];
      st0_alloc = bench.applied.st_alloc[0];
      st0_index = bench.applied.st_index[0];
      st0_addr = bench.applied.st_addr[0];
      st0_mask = bench.applied.st_mask[0];
      st0_data = bench.applied.st_data[0];
      st0_data_valid = bench.applied.st_data_valid[0];
      st1_valid = bench.applied.st_valid[1];
      st1_alloc = bench.applied.st_alloc[1];
      st1_index = bench.applied.st_index[1];
      st1_addr = bench.applied.st_addr[1];
      st1_mask = bench.applied.st_mask[1];
      st1_data = bench.applied.st_data[1];
      st1_data_valid = bench.applied.st_data_valid[1];
      rob_retire_count = bench.applied.retire;
      rob_flush = bench.applied.flush;
      drain_ready = bench.applied.drain_ready;
      s_axi_awvalid = bench.cur_awvalid;
      s_axi_awaddr = bench.cur_awaddr;
      s_axi_wvalid = bench.cur_wvalid;
      s_axi_wdata = bench.cur_wdata;
      s_axi_wstrb = bench.cur_wstrb;
      s_axi_bready = bench.cur_bready;
      s_axi_arvalid = bench.cur_arvalid;
      s_axi_araddr = bench.cur_araddr;
      s_axi_rready = bench.cur_rready;
      #(period_ns / 4.0);
      bench.o = {res0_valid, res0_data, res0_hit, res0_replay,
                 res1_valid, res1_data, res1_hit, res1_replay,
                 res2_valid, res2_data, res2_hit, res2_replay,
                 st_free, sq_ready, drain_valid, drain_addr, drain_mask, drain_data,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                 s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
      bench.step();
    end
  end

  // MAIN
  // A list in +test= runs its tests one after another. Each test gets a new bench object, so it
  // starts from the power-on reset with the generator of its single run.
  initial begin
    int     start;
    int     error_total;
    longint cycle_total;
    int     failed_count;
    int     stopped_count;
    string  stop_text;

    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("max_errors=%d", max_errors))
      ;

    // test list
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end

    // tests in turn
    error_total = 0;
    cycle_total = 0;
    failed_count = 0;
    stopped_count = 0;
    stop_text = "";
    foreach (tests[i]) begin
      $display("bench: test %s seed %0d clk period %0.3f ns", tests[i], seed, period_ns);
      bench = new(tests[i], seed, max_errors, $test$plusargs("trace"), period_ns / 2.0);

      // A test that reaches its error or cycle limit is ended here, wherever its sequence stands.
      fork
        bench.run();
        wait (bench.stopped);
      join_any
      disable fork;

      if (i < tests.size() - 1)
        bench.hand_over();

      cycle_total += bench.cycle;
      error_total += bench.errors;
      if (bench.errors > 0 || bench.stopped) begin
        if (failed_count == 0)
          failed = tests[i];
        else
          failed = {failed, ", ", tests[i]};
        failed_count++;
      end
      if (bench.stopped) begin
        stopped_count++;
        stop_text = bench.stop_text;
      end
      if (tests.size() > 1) begin
        if (bench.stopped)
          $display("bench: test %s stopped after %0d cycles: %s", tests[i], bench.cycle, bench.stop_text);
        else if (bench.errors > 0)
          $display("bench: test %s failed with %0d errors in %0d cycles", tests[i], bench.errors, bench.cycle);
        else
          $display("bench: test %s passed in %0d cycles", tests[i], bench.cycle);
      end
    end

    // verdict
    // A stopped test has no cycle count to give, as a single run that stops prints none.
    if (stopped_count == 0)
      $display("FIGURE cycles %0d", cycle_total);
    if (failed_count == 0)
      $display("BENCH PASS");
    else if (failed_count == 1 && stopped_count == 1)
      $display("BENCH FAIL %s", stop_text);
    else if (failed_count == 1)
      $display("BENCH FAIL %0d errors in test %s", error_total, failed);
    else
      $display("BENCH FAIL %0d errors in tests %s", error_total, failed);
    $finish;
  end

  // CLOCK
  initial begin
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // WATCHDOG
  // Each test of a list adds its share, so that a test stopped at its cycle limit leaves the next
  // one its time.
  initial begin
    #(0.002);
    #(period_ns * real'(watchdog_cycles) * real'(tests.size()));
    if (failed == "")
      $display("BENCH FAIL watchdog at %0t in test %s", $time, bench.test_name);
    else
      $display("BENCH FAIL watchdog at %0t in test %s, after failures in %s", $time, bench.test_name, failed);
    $finish;
  end

endmodule
