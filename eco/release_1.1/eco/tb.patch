diff --git a/tb/mouhoun_sq_tb.sv b/tb/mouhoun_sq_tb.sv
index f32a582..f2e4cc6 100644
--- a/tb/mouhoun_sq_tb.sv
+++ b/tb/mouhoun_sq_tb.sv
@@ -91,6 +91,7 @@ module mouhoun_sq_tb;
 
   sq_bench     bench;
   string       test_name = "workload";
+  string       tests [$];
   int unsigned seed = 1;
   int          max_errors = 5;
   longint      watchdog_cycles = 30000;
@@ -155,7 +156,15 @@ module mouhoun_sq_tb;
   end
 
   // MAIN
+  // A list in +test= runs its tests one after another. Each test gets a new bench object, so it
+  // starts from the power-on reset with the generator of its single run.
   initial begin
+    int     start;
+    int     error_total;
+    longint cycle_total;
+    string  failed;
+    int     failed_count;
+
     if ($value$plusargs("period_ns=%f", period_ns))
       ;
     if ($value$plusargs("test=%s", test_name))
@@ -164,9 +173,57 @@ module mouhoun_sq_tb;
       ;
     if ($value$plusargs("max_errors=%d", max_errors))
       ;
-    $display("bench: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
-    bench = new(test_name, seed, max_errors, $test$plusargs("trace"), period_ns / 2.0);
-    bench.run();
+
+    // test list
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+
+    // tests in turn
+    error_total = 0;
+    cycle_total = 0;
+    failed = "";
+    failed_count = 0;
+    foreach (tests[i]) begin
+      $display("bench: test %s seed %0d clk period %0.3f ns", tests[i], seed, period_ns);
+      bench = new(tests[i], seed, max_errors, $test$plusargs("trace"), period_ns / 2.0);
+      bench.run();
+
+      // Hand over before a cycle with axi_clk_en low, since a new bench starts with it low.
+      // The divided clock then keeps its phase from one test to the next.
+      if (i < tests.size() - 1)
+        while (bench.en_next)
+          bench.tick();
+
+      cycle_total += bench.cycle;
+      error_total += bench.errors;
+      if (bench.errors > 0) begin
+        if (failed_count == 0)
+          failed = tests[i];
+        else
+          failed = {failed, ", ", tests[i]};
+        failed_count++;
+      end
+      if (tests.size() > 1) begin
+        if (bench.errors > 0)
+          $display("bench: test %s failed with %0d errors in %0d cycles", tests[i], bench.errors, bench.cycle);
+        else
+          $display("bench: test %s passed in %0d cycles", tests[i], bench.cycle);
+      end
+    end
+
+    // verdict
+    $display("FIGURE cycles %0d", cycle_total);
+    if (error_total == 0)
+      $display("BENCH PASS");
+    else if (failed_count == 1)
+      $display("BENCH FAIL %0d errors in test %s", error_total, failed);
+    else
+      $display("BENCH FAIL %0d errors in tests %s", error_total, failed);
+    $finish;
   end
 
   // CLOCK
@@ -182,7 +239,7 @@ module mouhoun_sq_tb;
   initial begin
     #(0.002);
     #(period_ns * real'(watchdog_cycles));
-    $display("BENCH FAIL watchdog at %0t in test %s", $time, test_name);
+    $display("BENCH FAIL watchdog at %0t in test %s", $time, bench.test_name);
     $finish;
   end
 
diff --git a/tb/sq_bench.sv b/tb/sq_bench.sv
index 900cc0d..cef9431 100644
--- a/tb/sq_bench.sv
+++ b/tb/sq_bench.sv
@@ -104,6 +104,7 @@ package sq_bench_pkg;
     bit          axi_rst = 0;
     bit          axi_seen = 0;
     int          axi_resets = 0;
+    longint      axi_reset_edge = -1;
     bit          sq_up = 0;
 
     // core-side flow control as the core keeps it
@@ -137,6 +138,9 @@ package sq_bench_pkg;
     longint      stat_flushes = 0;
     longint      stat_full_cycles = 0;
     longint      stat_slverr = 0;
+    longint      stat_checked = 0;           // results compared with the model
+    longint      stat_checked_disabled = 0;  // of them, loads on a disabled port
+    longint      directed_checks = 0;
 
     // addresses in use
     bit [40:0]   pool [8];
@@ -672,6 +676,11 @@ package sq_bench_pkg;
         if (seen != r)
           fail($sformatf("res%0d valid %0d hit %h replay %0d data %h, expected valid %0d hit %h replay %0d data %h",
                          p, seen.valid, seen.hit, seen.replay, seen.data, r.valid, r.hit, r.replay, r.data));
+        if (r.valid) begin
+          stat_checked++;
+          if (model.expected_on_disabled(cycle, p))
+            stat_checked_disabled++;
+        end
         if (seen.valid) begin
           if (presented_count[p] > 0) begin
             int latency;
@@ -795,8 +804,10 @@ package sq_bench_pkg;
           core_release_edge = cycle;
         end
         if (!cur_aresetn) begin
-          if (!axi_rst)
+          if (!axi_rst) begin
             axi_resets++;
+            axi_reset_edge = cycle;
+          end
           axi_rst = 1;
           axi_seen = 1;
           model.reset_axi();
@@ -1063,15 +1074,33 @@ package sq_bench_pkg;
     endtask
 
     // DIRECTED CASES
+    typedef struct {
+      string  name;
+      longint results;
+      longint disabled;
+      longint directed;
+    } case_count_t;
+
     string       case_name;
     int          case_errors = 0;
+    case_count_t case_start;
+    case_count_t case_counts [$];
 
     function void case_begin(string name);
       case_name = name;
       case_errors = errors;
+      case_start.results = stat_checked;
+      case_start.disabled = stat_checked_disabled;
+      case_start.directed = directed_checks;
     endfunction
 
     function void case_end();
+      case_count_t n;
+      n.name = case_name;
+      n.results = stat_checked - case_start.results;
+      n.disabled = stat_checked_disabled - case_start.disabled;
+      n.directed = directed_checks - case_start.directed;
+      case_counts.push_back(n);
       $display("CASE %s: %s", case_name, (errors == case_errors) ? "pass" : "fail");
     endfunction
 
@@ -1497,6 +1526,428 @@ package sq_bench_pkg;
       end
     endtask
 
+    // PORT DISABLE CASES
+    bit [40:0]   probe_addr [3];
+    bit [63:0]   probe_data [3];
+    bit [40:0]   probe_miss;
+
+    function bit [2:0] disabled_ports(bit [3:0] control);
+      return control[0] ? 3'b111 : control[3:1];
+    endfunction
+
+    function void expect_exact(longint c, int p, bit [7:0] hit, bit [63:0] data, bit replay, string what);
+      result_t r;
+      r = result_at(c, p);
+      directed_checks++;
+      if (!r.valid || r.hit != hit || r.data != data || r.replay != replay)
+        fail($sformatf("%s: load of cycle %0d on port %0d gave valid %0d hit %h replay %0d data %h, expected hit %h replay %0d data %h",
+                       what, c, p, r.valid, r.hit, r.replay, r.data, hit, replay, data));
+    endfunction
+
+    task check_control(bit [3:0] value, string what);
+      bit [31:0] data;
+      axi_read(REG_CONTROL, data);
+      directed_checks++;
+      if (data != {28'b0, value})
+        fail($sformatf("%s: CONTROL reads %h, expected %h", what, data, value));
+    endtask
+
+    // Reserved bits and the upper strobes are random.
+    task set_control(bit [3:0] value);
+      axi_write(REG_CONTROL, {28'(rng.next()), value}, {3'(rng.next()), 1'b1});
+      check_control(value, "CONTROL write");
+    endtask
+
+    // Word 0 has data on every byte, word 1 on bytes 3:0, and word 2 has no data yet.
+    task place_probe_stores();
+      drain_all();
+      for (int i = 0; i < 3; i++) begin
+        probe_addr[i] = 41'(rng.next());
+        probe_data[i] = rng.next();
+      end
+      probe_miss = 41'(rng.next());
+      put_alloc(0, probe_addr[0], 8'hff, probe_data[0], 1);
+      put_alloc(1, probe_addr[1], 8'h0f, probe_data[1], 1);
+      tick();
+      put_alloc(0, probe_addr[2], 8'hff, probe_data[2], 0);
+      tick();
+    endtask
+
+    function void put_probe(int p, int kind);
+      case (kind)
+        0:       put_load(p, probe_addr[0], 8'hff, model.tail);
+        1:       put_load(p, probe_addr[1], 8'h3c, model.tail);
+        2:       put_load(p, probe_addr[1], 8'hf0, model.tail);
+        3:       put_load(p, probe_addr[2], 8'hff, model.tail);
+        default: put_load(p, probe_miss, 8'hff, model.tail);
+      endcase
+    endfunction
+
+    // Kinds 2 and 4 have no older store on their bytes, so a disabled port must not replay them.
+    function void expect_probe(longint c, int p, int kind, bit disabled, string what);
+      case (kind)
+        0:
+          if (disabled)
+            expect_exact(c, p, 8'h00, 64'b0, 1, what);
+          else
+            expect_exact(c, p, 8'hff, probe_data[0], 0, what);
+        1:
+          if (disabled)
+            expect_exact(c, p, 8'h00, 64'b0, 1, what);
+          else
+            expect_exact(c, p, 8'h0c, {32'b0, probe_data[1][31:16], 16'b0}, 0, what);
+        3:       expect_exact(c, p, 8'h00, 64'b0, 1, what);
+        default: expect_exact(c, p, 8'h00, 64'b0, 0, what);
+      endcase
+    endfunction
+
+    // Every kind on every port, one cycle each.
+    task probe_ports(bit [2:0] disabled, string what);
+      longint first;
+      first = cycle;
+      for (int k = 0; k < 5; k++) begin
+        for (int p = 0; p < LOADS; p++)
+          put_probe(p, (k + p) % 5);
+        tick();
+      end
+      ticks(6);
+      for (int k = 0; k < 5; k++)
+        for (int p = 0; p < LOADS; p++)
+          expect_probe(first + k, p, (k + p) % 5, disabled[p], what);
+    endtask
+
+    // Port bits set together, then cleared one at a time.
+    task port_bits_case(bit [2:0] ports);
+      place_probe_stores();
+      case_begin($sformatf("port bits 3:1 at %b", ports));
+      probe_ports(3'b000, "before the write");
+      set_control({ports, 1'b0});
+      probe_ports(ports, "port bits set");
+      for (int p = 0; p < LOADS; p++) begin
+        if (!ports[p])
+          continue;
+        ports[p] = 0;
+        set_control({ports, 1'b0});
+        probe_ports(ports, "port bits cleared one at a time");
+      end
+      case_end();
+    endtask
+
+    task global_bit_case(int port);
+      bit [3:0] port_bit;
+      port_bit = 4'b0010 << port;
+      place_probe_stores();
+      case_begin($sformatf("bit 0 with port %0d", port));
+      set_control(port_bit | 4'b0001);
+      probe_ports(3'b111, "bit 0 and a port bit");
+      set_control(port_bit);
+      probe_ports(3'b001 << port, "bit 0 cleared, port bit kept");
+      set_control(4'b0001);
+      probe_ports(3'b111, "bit 0 alone");
+      set_control(port_bit | 4'b0001);
+      set_control(0);
+      probe_ports(3'b000, "both cleared");
+      case_end();
+    endtask
+
+    // Loads on every port in every cycle of a CONTROL write, so that one is presented in
+    // the cycle whose edge completes the write and one in the cycle after it.
+    task control_edge(bit [3:0] from, bit [3:0] to, bit [3:0] strobe);
+      bit [3:0] after;
+      longint   first;
+      longint   last;
+      longint   posted;
+      int       guard;
+      set_control(from);
+      after = strobe[0] ? to : from;
+      first = cycle;
+      posted = cycle;
+      axi_post_write(REG_CONTROL, {28'(rng.next()), to}, strobe);
+      guard = 0;
+      while ((axi_busy || axi_queue.size() > 0 || cycle < w_complete_cycle + 3) && guard < 100) begin
+        for (int p = 0; p < LOADS; p++)
+          put_probe(p, int'((cycle + p) % 2));
+        tick();
+        guard++;
+      end
+      last = cycle - 1;
+      ticks(6);
+      if (w_complete_cycle < posted || w_complete_cycle + 2 > last) begin
+        fail($sformatf("CONTROL write completed at %0d, outside the loads of cycles %0d to %0d",
+                       w_complete_cycle, first, last));
+        return;
+      end
+      for (longint c = first; c <= last; c++) begin
+        bit [2:0] disabled;
+        disabled = disabled_ports((c <= w_complete_cycle) ? from : after);
+        for (int p = 0; p < LOADS; p++)
+          expect_probe(c, p, int'((c + p) % 2), disabled[p],
+                       $sformatf("CONTROL %h to %h, strobe %b, edge %0d", from, to, strobe, w_complete_cycle));
+      end
+      check_control(after, "after the write");
+    endtask
+
+    task control_edge_case(int port);
+      bit [3:0] port_bit;
+      bit [3:0] next_bit;
+      port_bit = 4'b0010 << port;
+      next_bit = 4'b0010 << ((port + 1) % LOADS);
+      place_probe_stores();
+      case_begin($sformatf("CONTROL write edge on port %0d", port));
+      control_edge(4'b0000, port_bit, 4'b0001);
+      control_edge(port_bit, 4'b0000, 4'b1111);
+      control_edge(4'b0001, port_bit, 4'b0011);
+      control_edge(port_bit, 4'b0001, 4'b0001);
+      control_edge(port_bit, next_bit, 4'b1001);
+      control_edge(port_bit | 4'b0001, 4'b0000, 4'b0101);
+      control_edge(port_bit, 4'b0000, 4'b1110);
+      control_edge(port_bit, 4'b0000, 4'b0000);
+      set_control(0);
+      case_end();
+    endtask
+
+    // Random CONTROL writes and reads under random traffic; every result goes to the model.
+    task control_traffic_case();
+      bit [3:0]  value;
+      bit [31:0] data;
+      bit [3:0]  strobe;
+      drain_all();
+      case_begin("CONTROL writes in load traffic");
+      ctl.k_pool = 2;
+      ctl.k_load = 100;
+      ctl.k_alloc = 70;
+      ctl.k_burst = 50;
+      ctl.k_data_valid = 80;
+      ctl.k_data_write = 50;
+      ctl.k_retire = 60;
+      ctl.k_drain_ready = 60;
+      ctl.k_old_age = 30;
+      ctl.k_flush = 5;
+      ctl.k_axi_gap = 30;
+      ctl.k_axi_ready = 60;
+      ctl.background = 1;
+      value = 0;
+      for (int i = 0; i < 32; i++) begin
+        data = 32'(rng.next());
+        if (rng.chance(60))
+          data[0] = 0;
+        strobe = rng.chance(80) ? 4'(rng.next()) | 4'b0001 : 4'(rng.next());
+        if (strobe[0])
+          value = data[3:0];
+        axi_write(REG_CONTROL, data, strobe);
+        ticks(int'(rng.below(12)));
+        if (i % 2 == 1)
+          check_control(value, "CONTROL under traffic");
+        else
+          ticks(10);
+      end
+      ctl.k_flush = 0;
+      background_off();
+      set_control(0);
+      drain_all();
+      ticks(6);
+      case_end();
+    endtask
+
+    // Result of a load of the replay case, presented in cycle c.
+    function void expect_replay_load(longint c, int p, bit disabled, longint data_cycle, longint handshake,
+                                     bit [63:0] d, string what);
+      if (handshake >= 0 && c >= handshake + DRAIN_DELAY)
+        expect_exact(c, p, 8'h00, 64'b0, 0, what);
+      else if (disabled || data_cycle < 0 || c <= data_cycle)
+        expect_exact(c, p, 8'h00, 64'b0, 1, what);
+      else
+        expect_exact(c, p, 8'hff, d, 0, what);
+    endfunction
+
+    // A load on the port that replays is presented again in the cycle after its result, six
+    // cycles after the last time, and six of them keep the port busy in every cycle. The
+    // other ports take a new load of the same word in every cycle.
+    task replay_case(int port);
+      bit [40:0] a;
+      bit [63:0] d;
+      bit [7:0]  pointer;
+      longint    copies [$];
+      longint    others [$];
+      longint    write_edge [3];
+      longint    posted;
+      longint    data_cycle;
+      longint    handshake;
+      int        writes;
+      int        fresh;
+      int        guard;
+      bit        retired;
+      int        replays_disabled;
+      int        forwards_enabled;
+      int        window_left;
+
+      drain_all();
+      case_begin($sformatf("replayed load on port %0d", port));
+      a = 41'(rng.next());
+      d = rng.next();
+      pointer = model.tail;
+      put_alloc(0, a, 8'hff, d, 0);
+      tick();
+      write_edge = '{-1, -1, -1};
+      posted = -1;
+      data_cycle = -1;
+      handshake = -1;
+      writes = 0;
+      fresh = 6;
+      retired = 0;
+      replays_disabled = 0;
+      forwards_enabled = 0;
+      window_left = 0;
+      guard = 0;
+      while (guard < 400) begin
+        bit presented;
+        presented = 0;
+
+        // completion edge of the last write
+        if (writes > 0 && write_edge[writes - 1] < 0 && w_complete_cycle >= posted)
+          write_edge[writes - 1] = w_complete_cycle;
+
+        // results of the loads of six cycles ago
+        if (copies.size() > 0 && copies[0] == cycle - 6) begin
+          longint   c;
+          bit       disabled;
+          result_t  r;
+          c = copies.pop_front();
+          disabled = (write_edge[0] >= 0 && c > write_edge[0] && (write_edge[1] < 0 || c <= write_edge[1])) ||
+                     (write_edge[2] >= 0 && c > write_edge[2]);
+          expect_replay_load(c, port, disabled, data_cycle, handshake, d, "replayed load");
+          r = result_at(c, port);
+          if (r.replay) begin
+            put_load(port, a, 8'hff, pointer + 1);
+            copies.push_back(cycle);
+            presented = 1;
+            if (disabled && data_cycle >= 0 && c > data_cycle)
+              replays_disabled++;
+          end else if (handshake >= 0 && disabled) begin
+            window_left++;
+          end else if (r.hit != 0 && write_edge[1] >= 0 && c > write_edge[1]) begin
+            forwards_enabled++;
+          end
+        end
+        if (others.size() > 0 && others[0] == cycle - 6) begin
+          longint c;
+          c = others.pop_front();
+          for (int p = 0; p < LOADS; p++)
+            if (p != port)
+              expect_replay_load(c, p, 0, data_cycle, handshake, d, "load on an enabled port");
+        end
+
+        // disable, data write, enable, disable again, then retire and drain
+        if (writes == 0 && fresh == 0) begin
+          axi_post_write(REG_CONTROL, 32'b0010 << port);
+          posted = cycle;
+          writes = 1;
+        end
+        if (writes == 1 && write_edge[0] >= 0 && data_cycle < 0 && cycle > write_edge[0] + 6) begin
+          put_data(0, pointer[6:0], d);
+          data_cycle = cycle;
+        end
+        if (writes == 1 && data_cycle >= 0 && cycle > data_cycle + 12) begin
+          axi_post_write(REG_CONTROL, 32'b0);
+          posted = cycle;
+          writes = 2;
+        end
+        if (writes == 2 && write_edge[1] >= 0 && copies.size() == 0) begin
+          axi_post_write(REG_CONTROL, 32'b0010 << port);
+          posted = cycle;
+          writes = 3;
+        end
+        if (writes == 3 && write_edge[2] >= 0 && !retired) begin
+          if (fresh == 0 && copies.size() == 0)
+            fresh = 6;
+          if (cycle > write_edge[2] + 12) begin
+            ctl.drive.retire = 1;
+            retired = 1;
+          end
+        end
+        ctl.drive.drain_ready = retired;
+        if (writes == 3 && handshake >= 0 && copies.size() == 0 && fresh == 0)
+          break;
+
+        // new loads
+        if (!presented && fresh > 0) begin
+          put_load(port, a, 8'hff, pointer + 1);
+          copies.push_back(cycle);
+          fresh--;
+        end
+        for (int p = 0; p < LOADS; p++)
+          if (p != port)
+            put_load(p, a, 8'hff, pointer + 1);
+        others.push_back(cycle);
+
+        tick();
+        if (retired && handshake < 0 && o.drain_valid && applied.drain_ready)
+          handshake = cycle - 1;
+        guard++;
+      end
+      if (guard >= 400)
+        fail($sformatf("the replay case on port %0d does not complete", port));
+      ticks(6);
+      while (others.size() > 0) begin
+        longint c;
+        c = others.pop_front();
+        for (int p = 0; p < LOADS; p++)
+          if (p != port)
+            expect_replay_load(c, p, 0, data_cycle, handshake, d, "load on an enabled port");
+      end
+      if (replays_disabled == 0 || forwards_enabled == 0 || window_left == 0)
+        fail($sformatf("replay case on port %0d: %0d replays with data while disabled, %0d forwards after the enable, %0d ends after the drain",
+                       port, replays_disabled, forwards_enabled, window_left));
+      set_control(0);
+      case_end();
+    endtask
+
+    // AXI reset alone with port bits set and loads on every port in every cycle.
+    task axi_reset_case(bit [3:0] value, bit phase);
+      longint    first;
+      longint    last;
+      longint    edge_before;
+      longint    reset_start;
+      place_probe_stores();
+      case_begin($sformatf("AXI reset with CONTROL at %h", value));
+      set_control(value);
+      first = cycle;
+      edge_before = axi_reset_edge;
+      reset_start = -1;
+      for (int k = 0; k < 16; k++) begin
+        if (k >= 3 && reset_start < 0 && en_next == phase) begin
+          ctl.aresetn_next = 0;
+          axi_drop();
+          reset_start = cycle;
+        end else if (!ctl.aresetn_next && cycle == reset_start + 4) begin
+          ctl.aresetn_next = 1;
+          axi_post_read(REG_CONTROL);
+        end
+        for (int p = 0; p < LOADS; p++)
+          put_probe(p, int'((cycle + p) % 2));
+        tick();
+      end
+      last = cycle - 1;
+      ticks(6);
+      if (axi_reset_edge == edge_before || axi_reset_edge >= last) begin
+        fail("the AXI reset was not taken during the loads");
+        return;
+      end
+      for (longint c = first; c <= last; c++) begin
+        bit [2:0] disabled;
+        disabled = disabled_ports((c <= axi_reset_edge) ? value : 4'b0000);
+        for (int p = 0; p < LOADS; p++)
+          expect_probe(c, p, int'((c + p) % 2), disabled[p],
+                       $sformatf("AXI reset at %0d with CONTROL %h", axi_reset_edge, value));
+      end
+      axi_wait();
+      directed_checks++;
+      if (axi_rdata != 0)
+        fail($sformatf("CONTROL reads %h in the first access after the AXI reset", axi_rdata));
+      probe_ports(3'b000, "after the AXI reset");
+      case_end();
+    endtask
+
     // TESTS
 
     // Sustained run: full queue, three searches, one store write and one drain a cycle.
@@ -2222,6 +2673,22 @@ package sq_bench_pkg;
       axi_read(REG_CONTROL, data);
       axi_write(REG_CONTROL | 12'h3, 32'h0, 4'b0001);
       axi_read(REG_CONTROL | 12'h2, data);
+      // bits 3:0 with the reserved bits written as 1
+      for (int v = 0; v < 16; v++) begin
+        axi_write(REG_CONTROL, 32'hfffffff0 | 32'(v));
+        check_control(4'(v), "CONTROL with reserved bits set");
+      end
+      axi_write(REG_CONTROL, 32'h0000000a, 4'b0001);
+      check_control(4'ha, "CONTROL written by byte 0 alone");
+      // no change without wstrb[0]
+      axi_write(REG_CONTROL, 32'hfffffff5, 4'b1110);
+      check_control(4'ha, "CONTROL write without byte 0");
+      axi_write(REG_CONTROL, 32'h00000005, 4'b0000);
+      check_control(4'ha, "CONTROL write without strobes");
+      axi_write(REG_CONTROL, 32'hfffffff5, 4'b0001);
+      check_control(4'h5, "CONTROL written by byte 0 alone");
+      axi_write(REG_CONTROL, 32'h0);
+      check_control(4'h0, "CONTROL cleared");
       axi_write(REG_READ_INDEX, 32'hffffffff);
       axi_read(REG_READ_INDEX, data);
       axi_write(REG_READ_INDEX, 32'h2a, 4'b0001);
@@ -2518,6 +2985,41 @@ package sq_bench_pkg;
       read_all_registers();
     endtask
 
+    // Forwarding disable by load port, CONTROL bits 3:1.
+    task test_port_disable();
+      ctl.k_axi_gap = 0;
+      ctl.k_axi_ready = 70;
+      for (int ports = 1; ports < 8; ports++)
+        port_bits_case(3'(ports));
+      for (int p = 0; p < LOADS; p++)
+        global_bit_case(p);
+      for (int p = 0; p < LOADS; p++)
+        control_edge_case(p);
+      control_traffic_case();
+      for (int p = 0; p < LOADS; p++)
+        replay_case(p);
+      axi_reset_case(4'b1110, 0);
+      axi_reset_case(4'b1111, 1);
+      axi_reset_case(4'b0010, 1);
+      axi_reset_case(4'b0100, 0);
+      axi_reset_case(4'b1000, 1);
+      drain_all();
+      ticks(6);
+      read_all_registers();
+
+      // checks by case
+      foreach (case_counts[i]) begin
+        $display("CHECKS %s: %0d results against the model, %0d of them on a disabled port, %0d directed",
+                 case_counts[i].name, case_counts[i].results, case_counts[i].disabled, case_counts[i].directed);
+        if (case_counts[i].disabled == 0 || case_counts[i].results == case_counts[i].disabled ||
+            case_counts[i].directed == 0)
+          fail($sformatf("case %s checked no load on a disabled port, none on an enabled one, or nothing directed",
+                         case_counts[i].name));
+      end
+      if (case_counts.size() != 22)
+        fail($sformatf("%0d cases ran, expected 22", case_counts.size()));
+    endtask
+
 
     // Inputs of the cycle that starts, as the module drives them.
     function void begin_cycle();
@@ -2572,6 +3074,7 @@ package sq_bench_pkg;
         "reset_axi":      test_reset_axi();
         "reset_transfer": test_reset_transfer();
         "random":         test_random();
+        "port_disable":   test_port_disable();
         default:          fail($sformatf("unknown test %s", test_name));
       endcase
       ticks(8);
@@ -2582,12 +3085,6 @@ package sq_bench_pkg;
                stat_errors, stat_full_cycles, core_resets, axi_resets, stat_slverr);
       if (test_name == "workload")
         $display("FIGURE load_latency_max %0d", latency_max);
-      $display("FIGURE cycles %0d", cycle);
-      if (errors > 0)
-        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
-      else
-        $display("BENCH PASS");
-      $finish;
     endtask
   endclass
 
diff --git a/tb/sq_ref_model.sv b/tb/sq_ref_model.sv
index f256f83..63a3ac1 100644
--- a/tb/sq_ref_model.sv
+++ b/tb/sq_ref_model.sv
@@ -76,7 +76,7 @@ package sq_ref_pkg;
     bit [7:0]  search_head;
     bit [31:0] counter [COUNTERS];
     bit        error_flag;
-    bit        forward_disable;
+    bit [3:0]  control;
     bit [6:0]  read_index;
     entry_t    read_entry;
   } snapshot_t;
@@ -158,7 +158,7 @@ package sq_ref_pkg;
     bit [7:0]  tail;
     bit [7:0]  search_head;
     longint    release_at [$];
-    bit        forward_disable;
+    bit [3:0]  control;         // bit 0 every port, bit p+1 port p
     bit [6:0]  read_index;
     bit [31:0] counter [COUNTERS];
     bit        error_flag;
@@ -166,6 +166,7 @@ package sq_ref_pkg;
     // expected results by cycle
     result_t   expected [8][LOADS];
     longint    expected_cycle [8][LOADS];
+    bit        expected_disabled [8][LOADS];
 
     // L1 data cache behind the drain port, write latency DRAIN_DELAY
     bit [63:0] l1_data [bit [40:0]];
@@ -214,10 +215,14 @@ package sq_ref_pkg;
     endfunction
 
     function void reset_axi();
-      forward_disable = 0;
+      control = 0;
       read_index = 0;
     endfunction
 
+    function bit port_disabled(int port);
+      return control[0] || control[port + 1];
+    endfunction
+
     function int unsigned st_free();
       return QUEUE - distance(search_head, tail);
     endfunction
@@ -271,7 +276,7 @@ package sq_ref_pkg;
     // LOAD SEARCH
     function result_t search(bit [40:0] addr, bit [7:0] mask, bit [7:0] age,
                              bit [1:0] bypass_kept, bit [1:0][7:0] bypass_pointer,
-                             core_in_t in);
+                             core_in_t in, bit disabled);
       result_t   r;
       bit [7:0]  open_bytes;
       bit [7:0]  pending_bytes;
@@ -313,7 +318,7 @@ package sq_ref_pkg;
           for (int b = 0; b < 8; b++) begin
             if (open_bytes[b] && e_mask[b]) begin
               open_bytes[b] = 0;
-              if (e_ready && !forward_disable) begin
+              if (e_ready && !disabled) begin
                 r.hit[b] = 1;
                 r.data[8*b +: 8] = e_data[8*b +: 8];
               end else begin
@@ -350,6 +355,13 @@ package sq_ref_pkg;
       end
     endfunction
 
+    // Whether the load behind the result of cycle c had its port disabled.
+    function bit expected_on_disabled(longint c, int port);
+      int slot;
+      slot = int'(c % 8);
+      return expected_cycle[slot][port] == c && expected_disabled[slot][port];
+    endfunction
+
     function bit expected_result(longint c, int port, output result_t r);
       int slot;
       slot = int'(c % 8);
@@ -410,11 +422,12 @@ package sq_ref_pkg;
         if (in.ld_valid[p]) begin
           result_t r;
           int slot;
-          r = search(in.ld_addr[p][43:3], in.ld_mask[p], in.ld_age[p], kept, pointer, in);
+          r = search(in.ld_addr[p][43:3], in.ld_mask[p], in.ld_age[p], kept, pointer, in, port_disabled(p));
           check_l1_merge(c, in.ld_addr[p][43:3], in.ld_mask[p], in.ld_age[p], r);
           slot = int'((c + RESULT_LATENCY) % 8);
           expected[slot][p] = r;
           expected_cycle[slot][p] = c + RESULT_LATENCY;
+          expected_disabled[slot][p] = port_disabled(p);
         end
       end
 
@@ -505,7 +518,7 @@ package sq_ref_pkg;
       case (a)
         REG_CONTROL:
           if (strb[0])
-            forward_disable = data[0];
+            control = data[3:0];
         REG_ERROR:
           if (strb[0] && data[0])
             error_flag = errors_in_cycle > 0;
@@ -530,7 +543,7 @@ package sq_ref_pkg;
       for (int k = 0; k < COUNTERS; k++)
         s.counter[k] = counter[k];
       s.error_flag = error_flag;
-      s.forward_disable = forward_disable;
+      s.control = control;
       s.read_index = read_index;
       s.read_entry = entry[read_index];
       history[int'(c % HISTORY)] = s;
@@ -546,7 +559,7 @@ package sq_ref_pkg;
       value = 0;
       care = 32'hffffffff;
       case (a)
-        REG_CONTROL:    value = {31'b0, s.forward_disable};
+        REG_CONTROL:    value = {28'b0, s.control};
         REG_POINTERS:   value = {s.search_head, s.tail, s.commit, s.head};
         REG_ERROR:      value = {31'b0, s.error_flag};
         REG_READ_INDEX: value = {25'b0, s.read_index};
