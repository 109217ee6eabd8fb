`timescale 1ns/1ps

package sq_bench_pkg;
  import sq_ref_pkg::*;

  typedef struct packed {
    bit         res0_valid;
    bit [63:0]  res0_data;
    bit [7:0]   res0_hit;
    bit         res0_replay;
    bit         res1_valid;
    bit [63:0]  res1_data;
    bit [7:0]   res1_hit;
    bit         res1_replay;
    bit         res2_valid;
    bit [63:0]  res2_data;
    bit [7:0]   res2_hit;
    bit         res2_replay;
    bit [7:0]   st_free;
    bit         sq_ready;
    bit         drain_valid;
    bit [40:0]  drain_addr;
    bit [7:0]   drain_mask;
    bit [63:0]  drain_data;
    bit         s_axi_awready;
    bit         s_axi_wready;
    bit         s_axi_bvalid;
    bit [1:0]   s_axi_bresp;
    bit         s_axi_arready;
    bit         s_axi_rvalid;
    bit [31:0]  s_axi_rdata;
    bit [1:0]   s_axi_rresp;
  } port_out_t;

  // Settings that the test sequences change between cycles. They sit in their own object because
  // the optimizer of Verilator 5.046 drops a store to a member of the running object when a loop of
  // timed calls and a later store follow it, although the cycle process reads the member in between.
  class sq_bench_controls;
    bit          aresetn_next = 0;
    bit          background = 0;
    core_in_t    drive = '0;          // core-side inputs of the next cycle
    int          k_alloc = 60;
    int          k_axi_gap = 30;
    int          k_axi_ready = 70;
    int          k_burst = 50;
    int          k_data_valid = 70;
    int          k_data_write = 50;
    int          k_drain_ready = 80;
    int          k_error = 0;          // per mille
    int          k_flush = 0;          // per mille
    int          k_load = 100;
    int          k_miss = 5;
    int          k_old_age = 15;
    int          k_pool = 4;
    int          k_retire = 60;
    int          k_retire_max = 3;
    bit          rst_n_next = 0;
  endclass

  class sq_bench;
    localparam int READY_WAIT  = 4;   // cycles from the core reset release to sq_ready
    localparam int DRAIN_WAIT  = 10;  // cycles a drainable head may wait for drain_valid
    localparam int READ_WAIT   = 48;  // cycles from an AXI address handshake to its response
    localparam int READ_SLACK  = 3;   // cycles of state before an address handshake that a read may return
    localparam int LATENCY_BOUND = 5; // cycles from a load request to its result, at most

    sq_bench_controls ctl = new();

    // PORTS AS SEEN BY THE BENCH
    port_out_t   o;                  // outputs sampled in the current cycle
    core_in_t    applied;            // core-side inputs of the current cycle
    bit          cur_en;
    bit          cur_rst_n;
    bit          cur_aresetn;
    bit          cur_awvalid;
    bit [11:0]   cur_awaddr;
    bit          cur_wvalid;
    bit [31:0]   cur_wdata;
    bit [3:0]    cur_wstrb;
    bit          cur_bready;
    bit          cur_arvalid;
    bit [11:0]   cur_araddr;
    bit          cur_rready;

    // BENCH STATE
    sq_ref_model model;
    sq_random    rng;
    string       test_name = "workload";
    int unsigned seed = 1;
    int          max_errors = 5;
    bit          trace = 0;
    int          errors = 0;
    longint      cycle = 0;
    longint      cycle_limit = 20000;
    bit          stopped = 0;         // the test ended at a limit
    string       stop_text = "";      // verdict of that end

    bit          en_next = 0;

    // domain state as the bench sees it, during the current cycle
    bit          core_rst = 0;        // core reset register
    bit          core_seen = 0;       // a core reset has been taken
    bit          ready_up = 0;        // sq_ready has risen since the last reset
    longint      core_release_edge = -1;
    int          core_resets = 0;
    bit          axi_rst = 0;
    bit          axi_seen = 0;
    int          axi_resets = 0;
    longint      axi_reset_edge = -1;
    bit          sq_up = 0;

    // core-side flow control as the core keeps it
    int          core_limit = 0;
    bit          sq_ready_seen = 0;
    int          st_free_seen = 0;

    // drain tracking
    bit          drain_held = 0;
    bit [40:0]   drain_held_addr;
    bit [7:0]    drain_held_mask;
    bit [63:0]   drain_held_data;
    longint      drain_grace [$];     // an entry readout may take one drain cycle of the shared read port

    // results seen at the ports
    result_t     seen_result [64][LOADS];
    longint      seen_cycle [64];
    longint      presented [LOADS][16];   // cycles of the loads in flight, per port
    int          presented_first [LOADS];
    int          presented_count [LOADS];
    int          latency_max = 0;

    // statistics
    longint      stat_results = 0;
    longint      stat_hits = 0;
    longint      stat_replays = 0;
    longint      stat_allocations = 0;
    longint      stat_store_writes = 0;
    longint      stat_drains = 0;
    longint      stat_errors = 0;
    longint      stat_flushes = 0;
    longint      stat_full_cycles = 0;
    longint      stat_slverr = 0;
    longint      stat_checked = 0;           // results compared with the model
    longint      stat_checked_disabled = 0;  // of them, loads on a disabled port
    longint      directed_checks = 0;

    // addresses in use
    bit [40:0]   pool [8];

    // ERROR REPORTING
    function void fail(string text);
      if (stopped)
        return;
      errors++;
      $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $time, text);
      if (errors >= max_errors)
        stop($sformatf("%0d errors in test %s", errors, test_name));
    endfunction

    // A test that reaches a limit ends there, and the list of tests goes on with the next one.
    // The hand-over still steps this bench, so its checks stay silent from here on.
    function void stop(string text);
      if (stopped)
        return;
      stopped = 1;
      stop_text = text;
    endfunction

    // ADDRESS POOL
    function void new_pool();
      for (int i = 0; i < 4; i++)
        pool[i] = 41'(rng.next());
      for (int i = 4; i < 8; i++)
        pool[i] = pool[i - 4] ^ (41'(1) << rng.below(41));
    endfunction

    function bit [40:0] pick_addr();
      if (rng.chance(ctl.k_miss))
        return 41'(rng.next());
      return pool[rng.below(ctl.k_pool)];
    endfunction

    function bit [7:0] pick_store_mask();
      case (rng.below(8))
        0, 1, 2: return 8'hff;
        3:       return 8'h0f;
        4:       return 8'hf0;
        5:       return 8'h01 << rng.below(8);
        6:       return 8'h3c;
        default: return 8'(rng.below(255) + 1);
      endcase
    endfunction

    function bit [7:0] pick_load_mask();
      case (rng.below(10))
        0, 1, 2, 3: return 8'hff;
        4:          return 8'h0f;
        5:          return 8'hf0;
        6:          return 8'h03 << (2 * rng.below(4));
        7:          return 8'h01 << rng.below(8);
        8:          return rng.chance(20) ? 8'h00 : 8'(rng.next());
        default:    return 8'(rng.below(255) + 1);
      endcase
    endfunction

    function bit [43:0] load_addr(bit [40:0] word);
      return {word, 3'(rng.below(8))};
    endfunction

    // DRIVE HELPERS
    function void put_alloc(int s, bit [40:0] addr, bit [7:0] mask, bit [63:0] data, bit data_valid);
      ctl.drive.st_valid[s] = 1;
      ctl.drive.st_alloc[s] = 1;
      ctl.drive.st_index[s] = 7'(rng.next());
      ctl.drive.st_addr[s] = addr;
      ctl.drive.st_mask[s] = mask;
      ctl.drive.st_data[s] = data;
      ctl.drive.st_data_valid[s] = data_valid;
    endfunction

    function void put_data(int s, bit [6:0] index, bit [63:0] data);
      ctl.drive.st_valid[s] = 1;
      ctl.drive.st_alloc[s] = 0;
      ctl.drive.st_index[s] = index;
      ctl.drive.st_addr[s] = 41'(rng.next());
      ctl.drive.st_mask[s] = 8'(rng.next());
      ctl.drive.st_data[s] = data;
      ctl.drive.st_data_valid[s] = 1;
    endfunction

    function void put_load(int p, bit [40:0] addr, bit [7:0] mask, bit [7:0] age);
      ctl.drive.ld_valid[p] = 1;
      ctl.drive.ld_addr[p] = load_addr(addr);
      ctl.drive.ld_mask[p] = mask;
      ctl.drive.ld_age[p] = age;
    endfunction

    // Idle inputs with random payload on the fields that a clear valid makes unused.
    function core_in_t idle_drive();
      core_in_t d;
      d = '0;
      for (int p = 0; p < LOADS; p++) begin
        d.ld_addr[p] = 44'(rng.next());
        d.ld_mask[p] = 8'(rng.next());
        d.ld_age[p] = 8'(rng.next());
      end
      for (int s = 0; s < 2; s++) begin
        d.st_alloc[s] = rng.chance(50);
        d.st_index[s] = 7'(rng.next());
        d.st_addr[s] = 41'(rng.next());
        d.st_mask[s] = 8'(rng.next());
        d.st_data[s] = rng.next();
        d.st_data_valid[s] = rng.chance(50);
      end
      return d;
    endfunction

    // Traffic offered while sq_ready is 0, legal for an empty queue.
    function core_in_t offer_after_reset();
      core_in_t d;
      int       kept;
      d = idle_drive();
      ctl.drive = d;
      put_alloc(0, pool[rng.below(ctl.k_pool)], pick_store_mask(), rng.next(), rng.chance(50));
      kept = 1;
      if (rng.chance(50)) begin
        put_alloc(1, pool[rng.below(ctl.k_pool)], pick_store_mask(), rng.next(), 1);
        kept = 2;
      end else begin
        put_data(1, 7'd0, rng.next());
      end
      for (int p = 0; p < LOADS; p++)
        put_load(p, pool[rng.below(ctl.k_pool)], pick_load_mask(), 8'(rng.below(kept + 1)));
      ctl.drive.drain_ready = 1;
      return ctl.drive;
    endfunction

    // RANDOM CORE TRAFFIC
    function core_in_t generate_traffic();
      int unsigned unretired;
      int unsigned retire_count;
      int unsigned allocations;
      int unsigned kept;
      int unsigned free;
      bit [6:0]    index;
      bit          inject;
      bit [1:0]    port_used;
      bit [6:0]    candidates [$];
      bit [6:0]    first_target;
      bit          first_set;

      if (!sq_ready_seen)
        return offer_after_reset();
      ctl.drive = idle_drive();
      inject = rng.below(1000) < ctl.k_error;
      unretired = model.unretired();
      free = model.st_free();

      // retire
      retire_count = 0;
      if (rng.chance(ctl.k_retire)) begin
        int unsigned want;
        want = 1 + rng.below(ctl.k_retire_max);
        while (retire_count < want && retire_count < unretired) begin
          index = model.commit[6:0] + 7'(retire_count);
          if (!model.entry[index].ready)
            break;
          retire_count++;
        end
      end
      if (inject) begin
        case (rng.below(4))
          0: retire_count = 3;
          1: if (unretired > 0) retire_count = 1;
          default: ;
        endcase
      end
      ctl.drive.retire = 2'(retire_count);
      if (retire_count > unretired)
        retire_count = unretired;

      // flush
      ctl.drive.flush = rng.below(1000) < ctl.k_flush;

      // allocations
      allocations = 0;
      if (rng.chance(ctl.k_alloc))
        allocations = rng.chance(ctl.k_burst) ? 2 : 1;
      if (allocations > core_limit)
        allocations = core_limit;
      if (inject && rng.chance(30))
        allocations = 2;
      port_used = 0;
      if (allocations == 2) begin
        put_alloc(0, pick_addr(), pick_store_mask(), rng.next(), rng.chance(ctl.k_data_valid));
        put_alloc(1, pick_addr(), pick_store_mask(), rng.next(), rng.chance(ctl.k_data_valid));
        port_used = 2'b11;
      end else if (allocations == 1) begin
        int s;
        s = rng.chance(70) ? 0 : 1;
        put_alloc(s, pick_addr(), pick_store_mask(), rng.next(), rng.chance(ctl.k_data_valid));
        port_used[s] = 1;
      end
      kept = ctl.drive.flush ? 0 : (allocations < free ? allocations : free);

      // data writes on the free ports
      for (bit [7:0] p = model.head; p != model.tail; p++) begin
        bit [6:0] i;
        i = p[6:0];
        if (!model.entry[i].ready && (model.is_retired(i) || rng.chance(80)))
          candidates.push_back(i);
        else if (!model.is_retired(i) && distance(model.commit, p) >= retire_count && rng.chance(3))
          candidates.push_back(i);
      end
      first_set = 0;
      for (int s = 0; s < 2; s++) begin
        if (port_used[s] || !rng.chance(ctl.k_data_write))
          continue;
        if (s == 1 && ctl.drive.st_valid[0] && ctl.drive.st_alloc[0] && kept > 0 && rng.chance(15)) begin
          put_data(1, model.tail[6:0], rng.next());
        end else if (s == 1 && first_set && !model.is_retired(first_target) && rng.chance(15)) begin
          put_data(1, first_target, rng.next());
        end else if (inject && rng.chance(50)) begin
          if (rng.chance(50) || model.head == model.search_head)
            put_data(s, model.tail[6:0] + 7'(2 + rng.below(100)), rng.next());
          else
            put_data(s, model.search_head[6:0], rng.next());
        end else if (candidates.size() > 0) begin
          index = candidates[rng.below(candidates.size())];
          if (first_set && index == first_target && model.is_retired(index))
            continue;
          put_data(s, index, rng.next());
          if (s == 0) begin
            first_target = index;
            first_set = 1;
          end
        end
      end

      // loads
      for (int p = 0; p < LOADS; p++) begin
        bit [7:0] age;
        if (!rng.chance(ctl.k_load))
          continue;
        if (rng.chance(ctl.k_old_age))
          age = model.search_head + 8'(rng.below(distance(model.search_head, model.tail) + kept + 1));
        else
          age = model.tail + 8'(rng.below(kept + 1));
        put_load(p, pick_addr(), pick_load_mask(), age);
      end

      ctl.drive.drain_ready = rng.chance(ctl.k_drain_ready);
      return ctl.drive;
    endfunction

    // AXI MASTER
    typedef struct {
      bit        write;
      bit [11:0] addr;
      bit [31:0] data;
      bit [3:0]  strb;
      int        order;      // 0 together, 1 address first, 2 data first
    } axi_op_t;

    axi_op_t     axi_queue [$];
    axi_op_t     axi_op;
    bit          axi_busy = 0;
    bit          aw_done = 0;
    bit          w_done = 0;
    bit          w_complete = 0;
    longint      w_complete_cycle = -1;
    bit          ar_done = 0;
    longint      ar_cycle = -1;
    bit          r_entry = 0;
    longint      r_reset_edge = -1;
    bit          r_seen = 0;
    longint      r_seen_cycle = -1;
    bit [31:0]   r_seen_data;
    bit [1:0]    r_seen_resp;
    bit          b_seen = 0;
    bit [1:0]    b_seen_resp;
    int          axi_gap = 0;
    bit [31:0]   axi_rdata;
    bit [1:0]    axi_rresp;
    bit          awready_seen = 0;
    bit          wready_seen = 0;

    // master drives of the next cycle
    bit          m_awvalid = 0;
    bit [11:0]   m_awaddr = '0;
    bit          m_wvalid = 0;
    bit [31:0]   m_wdata = '0;
    bit [3:0]    m_wstrb = '0;
    bit          m_bready = 0;
    bit          m_arvalid = 0;
    bit [11:0]   m_araddr = '0;
    bit          m_rready = 0;

    function bit is_entry_addr(bit [11:0] a);
      return a[11:2] >= 10'h004 && a[11:2] <= 10'h007;
    endfunction

    function void axi_drop();
      m_awvalid = 0;
      m_wvalid = 0;
      m_arvalid = 0;
      m_bready = 0;
      m_rready = 0;
      axi_busy = 0;
      aw_done = 0;
      w_done = 0;
      w_complete = 0;
      ar_done = 0;
      r_seen = 0;
      b_seen = 0;
      r_reset_edge = -1;
    endfunction

    function void axi_start();
      axi_op = axi_queue.pop_front();
      axi_busy = 1;
      aw_done = 0;
      w_done = 0;
      w_complete = 0;
      ar_done = 0;
      r_seen = 0;
      b_seen = 0;
      r_reset_edge = -1;
      if (axi_op.write) begin
        m_awaddr = axi_op.addr;
        m_wdata = axi_op.data;
        m_wstrb = axi_op.strb;
        m_awvalid = axi_op.order != 2;
        m_wvalid = axi_op.order != 1;
        m_bready = rng.chance(ctl.k_axi_ready);
      end else begin
        m_araddr = axi_op.addr;
        m_arvalid = 1;
        m_rready = rng.chance(ctl.k_axi_ready);
      end
    endfunction

    function void check_read(bit [31:0] data, bit [1:0] resp);
      string  reason;
      longint rise;
      rise = r_seen_cycle - 1;
      axi_rdata = data;
      axi_rresp = resp;
      if (r_entry && r_reset_edge >= 0 && rise >= r_reset_edge) begin
        if (resp == RESP_SLVERR && data == 0) begin
          stat_slverr++;
          return;
        end
        if (rise > r_reset_edge) begin
          fail($sformatf("entry read %h across the core reset at %0d: rresp %0d rdata %h, expected SLVERR and zero",
                         axi_op.addr, r_reset_edge, resp, data));
          return;
        end
      end
      if (resp != RESP_OKAY) begin
        fail($sformatf("read %h: rresp %0d, expected OKAY", axi_op.addr, resp));
        return;
      end
      if (!model.read_matches(axi_op.addr, data, ar_cycle - READ_SLACK, rise, reason))
        fail($sformatf("read %h (address at %0d, data at %0d) returned %h, register held:%s",
                       axi_op.addr, ar_cycle, rise, data, reason));
    endfunction

    // Slave checks of the current cycle; handshakes are taken on cycles that end with an AXI edge.
    function void axi_sample();
      if (!axi_seen)
        return;
      if ((core_rst || axi_rst) && (o.s_axi_awready || o.s_axi_wready || o.s_axi_arready))
        fail($sformatf("AXI ready while in reset (core %0d, AXI %0d): awready %0d wready %0d arready %0d",
                       core_rst, axi_rst, o.s_axi_awready, o.s_axi_wready, o.s_axi_arready));
      if (axi_rst && (o.s_axi_bvalid || o.s_axi_rvalid))
        fail("AXI response valid during the AXI reset");
      if (axi_rst || !cur_aresetn)
        return;
      if (o.s_axi_rvalid) begin
        if (!(axi_busy && !axi_op.write && ar_done))
          fail("rvalid without an accepted read");
        else if (!r_seen) begin
          r_seen = 1;
          r_seen_cycle = cycle;
          r_seen_data = o.s_axi_rdata;
          r_seen_resp = o.s_axi_rresp;
        end else if (o.s_axi_rdata != r_seen_data || o.s_axi_rresp != r_seen_resp)
          fail($sformatf("read response changed while rvalid held: %h/%0d then %h/%0d",
                         r_seen_data, r_seen_resp, o.s_axi_rdata, o.s_axi_rresp));
      end else if (r_seen) begin
        fail("rvalid dropped before rready");
      end
      if (o.s_axi_bvalid) begin
        if (!(axi_busy && axi_op.write && w_complete))
          fail("bvalid without a complete write");
        else if (!b_seen) begin
          b_seen = 1;
          b_seen_resp = o.s_axi_bresp;
        end else if (o.s_axi_bresp != b_seen_resp)
          fail("write response changed while bvalid held");
      end else if (b_seen) begin
        fail("bvalid dropped before bready");
      end
    endfunction

    // Handshakes at the AXI edge that ends the current cycle, after the core cycle.
    function void axi_edge();
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      bit ar_hs;
      bit r_hs;
      if (!axi_seen || axi_rst || !cur_aresetn)
        return;
      aw_hs = cur_awvalid && o.s_axi_awready;
      w_hs = cur_wvalid && o.s_axi_wready;
      b_hs = o.s_axi_bvalid && cur_bready;
      ar_hs = cur_arvalid && o.s_axi_arready;
      r_hs = o.s_axi_rvalid && cur_rready;

      if (axi_busy && axi_op.write) begin
        if (aw_hs) begin
          aw_done = 1;
          m_awvalid = 0;
        end
        if (w_hs) begin
          w_done = 1;
          m_wvalid = 0;
        end
        if (aw_done && w_done && !w_complete) begin
          w_complete = 1;
          w_complete_cycle = cycle;
          if (trace)
            $display("trace %0d write %h data %h strobe %b completes", cycle, axi_op.addr, axi_op.data, axi_op.strb);
          model.register_write(axi_op.addr, axi_op.data, axi_op.strb);
        end
        if (aw_done && !w_done && !m_wvalid)
          m_wvalid = 1;
        if (w_done && !aw_done && !m_awvalid)
          m_awvalid = 1;
        if (b_hs) begin
          if (b_seen_resp != RESP_OKAY)
            fail($sformatf("write %h: bresp %0d, expected OKAY", axi_op.addr, b_seen_resp));
          axi_busy = 0;
          b_seen = 0;
          w_complete = 0;
          m_bready = 0;
          axi_gap = rng.chance(ctl.k_axi_gap) ? int'(rng.below(3)) : 0;
        end else begin
          m_bready = rng.chance(ctl.k_axi_ready);
        end
      end else if (axi_busy) begin
        if (ar_hs) begin
          ar_done = 1;
          ar_cycle = cycle;
          if (trace)
            $display("trace %0d read %h accepted", cycle, axi_op.addr);
          r_entry = is_entry_addr(axi_op.addr);
          if (r_entry)
            drain_grace.push_back(cycle + READ_WAIT);
          m_arvalid = 0;
        end
        if (r_hs) begin
          check_read(r_seen_data, r_seen_resp);
          axi_busy = 0;
          r_seen = 0;
          ar_done = 0;
          m_rready = 0;
          axi_gap = rng.chance(ctl.k_axi_gap) ? int'(rng.below(3)) : 0;
        end else begin
          m_rready = rng.chance(ctl.k_axi_ready);
          if (ar_done && cycle - ar_cycle > READ_WAIT)
            fail($sformatf("read %h accepted at %0d has no response", axi_op.addr, ar_cycle));
        end
      end
    endfunction

    // Next transfer, started right after an AXI edge.
    function void axi_next();
      if (!axi_seen || axi_rst || !ctl.aresetn_next)
        return;
      if (!axi_busy && axi_queue.size() > 0) begin
        if (axi_gap > 0)
          axi_gap--;
        else
          axi_start();
      end
    endfunction


    // CYCLE
    function void step();
      result_t r;
      result_t seen;
      bit      drain_hs;
      int      presented_allocations;

      if (trace)
        $display("trace %0d en %0d rst_n %0d aresetn %0d core_rst %0d sq_ready %0d st_free %0d ld %b res %b%b%b st %b%b/%b%b ret %0d fl %0d drain %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b %h/%0d",
                 cycle, cur_en, cur_rst_n, cur_aresetn, core_rst, o.sq_ready, o.st_free, applied.ld_valid,
                 o.res0_valid, o.res1_valid, o.res2_valid, applied.st_valid[0], applied.st_alloc[0],
                 applied.st_valid[1], applied.st_alloc[1], applied.retire, applied.flush, o.drain_valid, applied.drain_ready,
                 cur_awvalid, o.s_axi_awready, cur_wvalid, o.s_axi_wready, o.s_axi_bvalid, cur_bready,
                 cur_arvalid, o.s_axi_arready, o.s_axi_rvalid, cur_rready, o.s_axi_rdata, o.s_axi_rresp);

      // queue ready
      if (core_seen) begin
        if (core_rst) begin
          if (o.sq_ready)
            fail("sq_ready is 1 while the core reset is held");
        end else if (!ready_up) begin
          if (o.sq_ready)
            ready_up = 1;
          else if (cycle > core_release_edge + READY_WAIT)
            fail($sformatf("sq_ready still 0, %0d cycles after the core reset was released", cycle - core_release_edge));
        end else if (!o.sq_ready) begin
          fail("sq_ready fell without a core reset");
        end
      end
      sq_up = core_seen && !core_rst && ready_up;
      sq_ready_seen = sq_up;

      // store flow control
      if (core_seen) begin
        int expected_free;
        expected_free = sq_up ? int'(model.st_free()) : 0;
        if (int'(o.st_free) != expected_free)
          fail($sformatf("st_free %0d, expected %0d (head %h commit %h tail %h search_head %h)",
                         o.st_free, expected_free, model.head, model.commit, model.tail, model.search_head));
        if (sq_up && expected_free == 0)
          stat_full_cycles++;
      end

      // results
      seen_cycle[int'(cycle % 64)] = cycle;
      for (int p = 0; p < LOADS; p++) begin
        case (p)
          0: seen = {o.res0_valid, o.res0_hit, o.res0_data, o.res0_replay};
          1: seen = {o.res1_valid, o.res1_hit, o.res1_data, o.res1_replay};
          default: seen = {o.res2_valid, o.res2_hit, o.res2_data, o.res2_replay};
        endcase
        seen_result[int'(cycle % 64)][p] = seen;
        if (!core_seen)
          continue;
        void'(model.expected_result(cycle, p, r));
        if (seen != r)
          fail($sformatf("res%0d valid %0d hit %h replay %0d data %h, expected valid %0d hit %h replay %0d data %h",
                         p, seen.valid, seen.hit, seen.replay, seen.data, r.valid, r.hit, r.replay, r.data));
        if (r.valid) begin
          stat_checked++;
          if (model.expected_on_disabled(cycle, p))
            stat_checked_disabled++;
        end
        if (seen.valid) begin
          if (presented_count[p] > 0) begin
            int latency;
            latency = int'(cycle - presented[p][presented_first[p]]);
            presented_first[p] = (presented_first[p] + 1) % 16;
            presented_count[p]--;
            if (latency > latency_max)
              latency_max = latency;
          end
          stat_results++;
          if (seen.hit != 0)
            stat_hits++;
          if (seen.replay)
            stat_replays++;
        end
      end

      // latency bound
      for (int p = 0; p < LOADS; p++) begin
        for (int k = 0; k < presented_count[p]; k++) begin
          longint load_cycle;
          load_cycle = presented[p][(presented_first[p] + k) % 16];
          if (cycle - load_cycle == LATENCY_BOUND)
            fail($sformatf("res%0d: no result for the load of cycle %0d within %0d cycles",
                           p, load_cycle, LATENCY_BOUND));
        end
      end
      if (core_seen)
        model.count_results(cycle);

      // drain
      drain_hs = 0;
      if (core_seen) begin
        if (!sq_up) begin
          if (o.drain_valid)
            fail("drain_valid while sq_ready is 0");
        end else begin
          entry_t h;
          h = model.entry[model.head[6:0]];
          if (drain_held && (!o.drain_valid || o.drain_addr != drain_held_addr || o.drain_mask != drain_held_mask ||
                             o.drain_data != drain_held_data))
            fail($sformatf("drain offer changed before its handshake: valid %0d %h/%h/%h, held %h/%h/%h",
                           o.drain_valid, o.drain_addr, o.drain_mask, o.drain_data,
                           drain_held_addr, drain_held_mask, drain_held_data));
          if (o.drain_valid) begin
            if (!model.head_eligible())
              fail($sformatf("drain_valid with no drainable store (head %h commit %h, data-ready %0d)",
                             model.head, model.commit, h.ready));
            else if (o.drain_addr != h.addr || o.drain_mask != h.mask || o.drain_data != h.data)
              fail($sformatf("drain of entry %h offers %h/%h/%h, expected %h/%h/%h", model.head,
                             o.drain_addr, o.drain_mask, o.drain_data, h.addr, h.mask, h.data));
            drain_hs = applied.drain_ready;
          end else if (model.head_eligible() && h.eligible_at >= 0 && cycle - h.eligible_at >= DRAIN_WAIT) begin
            while (drain_grace.size() > 0 && drain_grace[0] < cycle)
              void'(drain_grace.pop_front());
            if (drain_grace.size() > 0)
              void'(drain_grace.pop_front());
            else
              fail($sformatf("entry %h drainable since cycle %0d is not offered", model.head, h.eligible_at));
          end
        end
      end
      drain_held = sq_up && o.drain_valid && !applied.drain_ready;
      drain_held_addr = o.drain_addr;
      drain_held_mask = o.drain_mask;
      drain_held_data = o.drain_data;

      // AXI slave outputs
      axi_sample();

      // model
      presented_allocations = 0;
      for (int s = 0; s < 2; s++)
        if (applied.st_valid[s] && applied.st_alloc[s])
          presented_allocations++;
      if (sq_up) begin
        for (int p = 0; p < LOADS; p++)
          if (applied.ld_valid[p] && presented_count[p] < 16) begin
            presented[p][(presented_first[p] + presented_count[p]) % 16] = cycle;
            presented_count[p]++;
          end
        model.core_cycle(cycle, applied, drain_hs);
        if (trace && model.errors_in_cycle > 0)
          $display("trace %0d protocol errors %0d, last: %s", cycle, model.errors_in_cycle, model.error_text);
        stat_allocations += model.kept_allocations;
        stat_store_writes += model.kept_allocations + model.accepted_data_writes;
        stat_errors += model.errors_in_cycle;
        if (applied.flush)
          stat_flushes++;
        if (drain_hs)
          stat_drains++;
      end
      if (model.model_faults > 0) begin
        fail(model.fault_text);
        model.model_faults = 0;
      end

      // AXI edge
      awready_seen = o.s_axi_awready;
      wready_seen = o.s_axi_wready;
      if (cur_en)
        axi_edge();

      // resets at the AXI edge
      if (cur_en) begin
        if (!cur_rst_n) begin
          if (!core_rst) begin
            core_resets++;
            if (axi_busy && !axi_op.write && ar_done && !r_seen && r_reset_edge < 0)
              r_reset_edge = cycle;
          end
          core_rst = 1;
          core_seen = 1;
          ready_up = 0;
          model.reset_core();
          drain_held = 0;
          for (int p = 0; p < LOADS; p++)
            presented_count[p] = 0;
        end else if (core_rst) begin
          core_rst = 0;
          core_release_edge = cycle;
        end
        if (!cur_aresetn) begin
          if (!axi_rst) begin
            axi_resets++;
            axi_reset_edge = cycle;
          end
          axi_rst = 1;
          axi_seen = 1;
          model.reset_axi();
          axi_drop();
        end else begin
          axi_rst = 0;
        end
        axi_next();
      end

      model.take_snapshot(cycle);
      model.start_cycle(cycle + 1);

      // core-side limit for the next cycle
      st_free_seen = sq_up ? int'(o.st_free) : 0;
      core_limit = st_free_seen - presented_allocations;
      if (core_limit < 0 || !sq_up)
        core_limit = 0;

      cycle++;
      en_next = !en_next;
      if (cycle > cycle_limit)
        stop($sformatf("cycle limit %0d reached in test %s", cycle_limit, test_name));
      if (ctl.background)
        ctl.drive = generate_traffic();
      else
        ctl.drive = idle_drive();
      -> stepped;
    endfunction


    // The tests run an eighth of a period after the sample point and step one period at a time.
    event        stepped;
    real         half_period_ns;

    task tick();
      longint target;
      target = cycle + 1;
      #(half_period_ns);
      #(half_period_ns);
      if (cycle != target)
        stop($sformatf("test sequence out of step with the cycle process (cycle %0d, expected %0d)", cycle, target));
    endtask

    // The next bench starts in a cycle with axi_clk_en low, so this one ends before such a cycle and
    // the divided clock keeps its phase. A stopped test may have ended at the sample point, so the
    // hand-over first waits for the next step and takes the tests' offset from it. It waits on the
    // cycle count, because Verilator 5.046 lets @(stepped) pass on a trigger from an earlier time.
    task hand_over();
      longint last;
      if (stopped) begin
        last = cycle;
        wait (cycle != last);
        #(half_period_ns / 4.0);
      end
      while (en_next)
        tick();
    endtask

    // COMMON SEQUENCES
    task ticks(int n);
      repeat (n) tick();
    endtask

    task wait_ready();
      int guard;
      guard = 0;
      while (!sq_ready_seen || core_rst) begin
        tick();
        guard++;
        if (guard > 40) begin
          fail("sq_ready does not rise after reset");
          return;
        end
      end
    endtask

    task power_on();
      ctl.rst_n_next = 0;
      ctl.aresetn_next = 0;
      ticks(8);
      ctl.rst_n_next = 1;
      ctl.aresetn_next = 1;
      wait_ready();
      ticks(2);
    endtask

    // rst_n low for length cycles, its first low cycle with axi_clk_en at phase.
    task core_reset(int length, bit phase);
      while (en_next != phase)
        tick();
      ctl.rst_n_next = 0;
      ticks(length);
      ctl.rst_n_next = 1;
    endtask

    // s_axi_aresetn low for periods AXI cycles, starting right after an AXI edge.
    task axi_reset(int periods);
      while (en_next != 0)
        tick();
      ctl.aresetn_next = 0;
      axi_drop();
      ticks(2 * periods);
      ctl.aresetn_next = 1;
    endtask

    task both_resets(int length);
      while (en_next != 0)
        tick();
      ctl.rst_n_next = 0;
      ctl.aresetn_next = 0;
      axi_drop();
      ticks(length);
      ctl.rst_n_next = 1;
      ctl.aresetn_next = 1;
    endtask

    task axi_post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
      axi_op_t op;
      op.write = 1;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.order = int'(rng.below(3));
      axi_queue.push_back(op);
    endtask

    task axi_post_read(bit [11:0] addr);
      axi_op_t op;
      op.write = 0;
      op.addr = addr;
      op.data = 0;
      op.strb = 0;
      op.order = 0;
      axi_queue.push_back(op);
    endtask

    task axi_wait();
      int guard;
      guard = 0;
      while (axi_busy || axi_queue.size() > 0) begin
        tick();
        guard++;
        if (guard > 400) begin
          fail("AXI transfer does not complete");
          axi_queue.delete();
          axi_drop();
          return;
        end
      end
    endtask

    task axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
      axi_post_write(addr, data, strb);
      axi_wait();
    endtask

    task axi_read(bit [11:0] addr, output bit [31:0] data);
      axi_post_read(addr);
      axi_wait();
      data = axi_rdata;
    endtask

    // Read every register and compare it with the model.
    task read_all_registers();
      bit [31:0] data;
      for (int a = 0; a < 8; a++)
        axi_read(12'(4 * a), data);
      for (int k = 0; k < COUNTERS; k++)
        axi_read(REG_COUNTER_BASE + 12'(4 * k), data);
    endtask

    // Result on port p of the load presented in cycle c.
    function result_t result_at(longint c, int p);
      longint out;
      out = c + RESULT_LATENCY;
      if (seen_cycle[int'(out % 64)] != out) begin
        fail($sformatf("no result recorded for cycle %0d", out));
        return '0;
      end
      return seen_result[int'(out % 64)][p];
    endfunction

    function void expect_result(longint c, int p, bit [7:0] hit, bit replay, string what);
      result_t r;
      r = result_at(c, p);
      if (!r.valid || r.hit != hit || r.replay != replay)
        fail($sformatf("%s: load of cycle %0d on port %0d gave valid %0d hit %h replay %0d, expected hit %h replay %0d",
                       what, c, p, r.valid, r.hit, r.replay, hit, replay));
    endfunction

    // Random traffic already generated for the next cycle is dropped, so that a directed sequence starts clean.
    function void background_off();
      ctl.background = 0;
      ctl.drive = idle_drive();
    endfunction

    // Queue state with no store waiting, every entry drained and released.
    task drain_all();
      int guard;
      bit saved;
      saved = ctl.background;
      background_off();
      guard = 0;
      while (model.unretired() > 0 || model.head != model.tail || model.search_head != model.tail) begin
        int unsigned n;
        n = 0;
        while (n < 3 && n < model.unretired() && model.entry[model.commit[6:0] + 7'(n)].ready)
          n++;
        for (bit [7:0] p = model.commit; p != model.tail; p++)
          if (!model.entry[p[6:0]].ready) begin
            put_data(0, p[6:0], rng.next());
            break;
          end
        for (bit [7:0] p = model.head; p != model.commit; p++)
          if (!model.entry[p[6:0]].ready) begin
            put_data(1, p[6:0], rng.next());
            break;
          end
        ctl.drive.retire = 2'(n);
        ctl.drive.drain_ready = 1;
        tick();
        guard++;
        if (guard > 600) begin
          fail("queue does not drain");
          break;
        end
      end
      ctl.background = saved;
    endtask

    // Empty queue with tail at the pointer target.
    task move_tail_to(bit [7:0] target);
      int guard;
      guard = 0;
      drain_all();
      while (model.tail != target) begin
        int unsigned n;
        n = distance(model.tail, target);
        if (n > 2)
          n = 2;
        if (n > core_limit)
          n = core_limit;
        for (int s = 0; s < int'(n); s++)
          put_alloc(s, 41'(rng.next()), 8'hff, rng.next(), 1);
        ctl.drive.retire = 2'(model.unretired() > 3 ? 3 : model.unretired());
        ctl.drive.drain_ready = 1;
        tick();
        guard++;
        if (guard > 600) begin
          fail("tail does not reach its target");
          return;
        end
      end
      drain_all();
    endtask

    // Allocate stores until st_free is 0, without draining.
    task fill_queue(int data_valid_percent);
      int guard;
      guard = 0;
      while (st_free_seen != 0 || model.st_free() != 0) begin
        int unsigned n;
        n = core_limit > 2 ? 2 : core_limit;
        for (int s = 0; s < int'(n); s++)
          put_alloc(s, pick_addr(), pick_store_mask(), rng.next(), rng.chance(data_valid_percent));
        ctl.drive.drain_ready = 0;
        tick();
        guard++;
        if (guard > 400) begin
          fail("queue does not fill");
          return;
        end
      end
    endtask

    // DIRECTED CASES
    typedef struct {
      string  name;
      longint results;
      longint disabled;
      longint directed;
    } case_count_t;

    string       case_name;
    int          case_errors = 0;
    case_count_t case_start;
    case_count_t case_counts [$];

    function void case_begin(string name);
      case_name = name;
      case_errors = errors;
      case_start.results = stat_checked;
      case_start.disabled = stat_checked_disabled;
      case_start.directed = directed_checks;
    endfunction

    function void case_end();
      case_count_t n;
      n.name = case_name;
      n.results = stat_checked - case_start.results;
      n.disabled = stat_checked_disabled - case_start.disabled;
      n.directed = directed_checks - case_start.directed;
      case_counts.push_back(n);
      $display("CASE %s: %s", case_name, (errors == case_errors) ? "pass" : "fail");
    endfunction

    function void put_loads(bit [40:0] addr, bit [7:0] mask, bit [7:0] age);
      for (int p = 0; p < LOADS; p++)
        put_load(p, addr, mask, age);
    endfunction

    function void expect_data(longint c, int p, bit [7:0] hit, bit [63:0] data, string what);
      result_t r;
      r = result_at(c, p);
      if (!r.valid || r.replay || r.hit != hit || r.data != data)
        fail($sformatf("%s: load of cycle %0d on port %0d gave valid %0d hit %h replay %0d data %h, expected hit %h data %h",
                       what, c, p, r.valid, r.hit, r.replay, r.data, hit, data));
    endfunction

    // First pointer at or after tail that has this entry index.
    function bit [7:0] pointer_at(bit [6:0] index);
      bit [6:0] offset;
      offset = index - model.tail[6:0];
      return model.tail + 8'(offset);
    endfunction

    // Allocations on random words, within the core's limit and without retire or drain.
    task fill_to(bit [7:0] target);
      int guard;
      guard = 0;
      while (model.tail != target) begin
        int unsigned n;
        n = distance(model.tail, target);
        if (n > 2)
          n = 2;
        if (n > core_limit)
          n = core_limit;
        for (int s = 0; s < int'(n); s++)
          put_alloc(s, 41'(rng.next()), pick_store_mask(), rng.next(), 1);
        tick();
        guard++;
        if (guard > 200) begin
          fail("tail does not reach its target");
          return;
        end
      end
    endtask

    // Flush every unretired store; with nothing retired this empties the queue at once.
    task flush_all();
      ctl.drive.flush = 1;
      tick();
    endtask

    // Ordering case 1: st0 and st1 write the data of a store that was retired without it.
    task late_retire_case();
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [40:0] a;
      bit [63:0] d0;
      bit [63:0] d1;
      bit [7:0]  p;
      bit        drained;
      longint    c0;
      int        guard;
      drain_all();
      ticks(4);
      axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, count_before);
      case_begin("ordering-1 two data writes after a late retire");
      a = 41'(rng.next());
      d0 = rng.next();
      d1 = ~d0;
      p = model.tail;
      put_alloc(0, a, 8'h03, rng.next(), 0);
      tick();
      ctl.drive.retire = 1;
      tick();
      put_data(0, p[6:0], d0);
      put_data(1, p[6:0], d1);
      tick();
      put_loads(a, 8'h03, p + 1);
      tick();
      c0 = cycle - 1;
      drained = 0;
      guard = 0;
      while (!drained && guard < 2 * DRAIN_WAIT) begin
        ctl.drive.drain_ready = 1;
        tick();
        if (o.drain_valid && applied.drain_ready) begin
          drained = 1;
          if (o.drain_addr != a || o.drain_data != d0)
            fail($sformatf("store %h drained as %h/%h, expected %h/%h", p, o.drain_addr, o.drain_data, a, d0));
        end
        guard++;
      end
      if (!drained)
        fail($sformatf("store %h is not drained", p));
      ticks(6);
      for (int k = 0; k < LOADS; k++)
        expect_data(c0, k, 8'h03, {48'b0, d0[15:0]}, "load after two data writes");
      axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, count_after);
      if (count_after - count_before != 2)
        fail($sformatf("PROTOCOL_ERRORS rose by %0d, expected 2", count_after - count_before));
      case_end();
    endtask

    // Ordering case 2: loads around the release of a drained store, and the L1 behind it.
    task drain_release_case();
      bit [40:0] a;
      bit [63:0] d;
      bit [63:0] l1_word;
      bit [7:0]  p;
      longint    first;
      longint    handshake;
      int        guard;
      drain_all();
      case_begin("ordering-2 drain window");
      a = 41'(rng.next());
      d = rng.next();
      l1_word = model.l1_read(a);
      if (d[7:0] == l1_word[7:0])
        d[7:0] = ~d[7:0];
      p = model.tail;
      put_alloc(0, a, 8'h01, d, 1);
      tick();
      ctl.drive.retire = 1;
      tick();

      // loads every cycle, drain_ready high until the handshake
      first = cycle;
      handshake = -1;
      guard = 0;
      while (handshake < 0 || cycle <= handshake + 3) begin
        put_loads(a, 8'h03, p + 1);
        ctl.drive.drain_ready = handshake < 0;
        tick();
        if (handshake < 0 && o.drain_valid && applied.drain_ready) begin
          handshake = cycle - 1;
          if (o.drain_data != d)
            fail($sformatf("drain data %h, expected %h", o.drain_data, d));
        end
        // the model now holds the L1 as it stands in the next cycle
        if (handshake >= 0) begin
          l1_word = model.l1_read(a);
          if (cycle == handshake + 2 && l1_word[7:0] == d[7:0])
            fail("the bench L1 shows the drained store before its write latency");
          if (cycle == handshake + 3 && l1_word[7:0] != d[7:0])
            fail($sformatf("the bench L1 returns %h for byte 0 three cycles after the drain, expected %h",
                           l1_word[7:0], d[7:0]));
        end
        guard++;
        if (guard > 4 * DRAIN_WAIT) begin
          fail("the drain window case does not complete");
          return;
        end
      end
      ticks(6);
      for (longint c = first; c <= handshake + 2; c++)
        for (int k = 0; k < LOADS; k++)
          expect_data(c, k, 8'h01, {56'b0, d[7:0]}, "load up to two cycles after the drain");
      for (int k = 0; k < LOADS; k++)
        expect_data(handshake + 3, k, 8'h00, 64'b0, "load three cycles after the drain");
      case_end();
    endtask

    // Ordering case 3: st_free of a full queue across the release of one drained store.
    task full_release_case();
      longint handshake;
      int     guard;
      drain_all();
      fill_queue(100);
      case_begin("ordering-3 window and st_free");
      ctl.drive.retire = 1;
      tick();
      handshake = -1;
      guard = 0;
      while (handshake < 0) begin
        ctl.drive.drain_ready = 1;
        tick();
        if (o.drain_valid && applied.drain_ready)
          handshake = cycle - 1;
        guard++;
        if (guard > 2 * DRAIN_WAIT) begin
          fail("the oldest store of the full queue is not drained");
          return;
        end
      end
      if (o.st_free != 0)
        fail($sformatf("st_free %0d in the drain cycle, expected 0", o.st_free));
      for (int k = 1; k <= 4; k++) begin
        tick();
        if (int'(o.st_free) != ((k >= 3) ? 1 : 0))
          fail($sformatf("st_free %0d in cycle d+%0d, expected %0d", o.st_free, k, (k >= 3) ? 1 : 0));
      end
      case_end();
      drain_all();
    endtask

    // Ordering case 4: an allocation into a flushed entry, with a load in the same cycle.
    task flush_reallocation_case();
      bit [40:0] a;
      bit [63:0] d;
      bit [7:0]  p;
      longint    c0;
      drain_all();
      case_begin("ordering-4 flush and reallocation");
      a = 41'(rng.next());
      d = rng.next();
      p = model.tail;
      put_alloc(0, a, 8'h03, rng.next(), 0);
      tick();
      ctl.drive.flush = 1;
      tick();
      put_alloc(0, a, 8'h01, d, 1);
      put_loads(a, 8'h03, p + 1);
      tick();
      c0 = cycle - 1;
      if (model.tail != p + 1)
        fail($sformatf("the allocation after the flush took %h, expected %h", model.tail - 1, p));
      ticks(6);
      for (int k = 0; k < LOADS; k++)
        expect_data(c0, k, 8'h01, {56'b0, d[7:0]}, "load beside the reallocation of a flushed entry");
      case_end();
      drain_all();
    endtask

    // Ordering case 5: a data write and a load in one cycle.
    task data_write_load_case();
      bit [40:0] a;
      bit [63:0] d;
      bit [7:0]  p;
      longint    c0;
      case_begin("ordering-5 data write and load in one cycle");
      a = 41'(rng.next());
      d = rng.next();
      p = model.tail;
      put_alloc(0, a, 8'h03, rng.next(), 0);
      tick();
      put_data(0, p[6:0], d);
      put_loads(a, 8'h03, p + 1);
      tick();
      c0 = cycle - 1;
      put_loads(a, 8'h03, p + 1);
      tick();
      ticks(6);
      for (int k = 0; k < LOADS; k++) begin
        expect_result(c0, k, 8'h00, 1, "load beside the data write");
        expect_data(c0 + 1, k, 8'h03, {48'b0, d[15:0]}, "load after the data write");
      end
      case_end();
    endtask

    // Ordering case 6: an allocation with data and a younger load in one cycle.
    task same_cycle_bypass_case();
      bit [40:0] a;
      bit [63:0] d;
      longint    c0;
      case_begin("ordering-6 same-cycle bypass");
      a = 41'(rng.next());
      d = rng.next();
      put_alloc(0, a, 8'h03, d, 1);
      put_loads(a, 8'h03, model.tail + 1);
      tick();
      c0 = cycle - 1;
      ticks(6);
      for (int k = 0; k < LOADS; k++)
        expect_data(c0, k, 8'h03, {48'b0, d[15:0]}, "load beside the allocation");
      case_end();
    endtask

    // Ordering case 7: the wrap candidate of segment s ranks after every other candidate.
    task wrap_last_case(bit [2:0] s);
      bit [40:0] a;
      bit [63:0] db;
      bit [63:0] dd;
      longint    c0;
      move_tail_to(pointer_at({s, 4'd15}));
      case_begin($sformatf("ordering-7 wrap candidate last, segment %0d", s));
      a = 41'(rng.next());
      db = rng.next();
      dd = rng.next();
      put_alloc(0, a, 8'h03, rng.next(), 0);
      tick();
      fill_to(pointer_at({s + 3'd1, 4'(rng.below(15))}));
      put_alloc(0, a, 8'h03, db, 1);
      tick();
      put_alloc(0, a, 8'h01, rng.next(), 0);
      tick();
      fill_to(pointer_at({s, 4'd0}));
      put_alloc(0, a, 8'h01, dd, 1);
      put_loads(a, 8'h03, model.tail + 1);
      tick();
      c0 = cycle - 1;
      ticks(6);
      for (int k = 0; k < LOADS; k++)
        expect_data(c0, k, 8'h03, {48'b0, db[15:8], dd[7:0]}, "wrap candidate against the younger stores");
      case_end();
      flush_all();
    endtask

    // Ordering case 8: candidates of segments sa-2 and sa-1 in rank order.
    task rank_order_case(bit [2:0] sa);
      bit [40:0] a;
      bit [63:0] db;
      bit [63:0] dc;
      longint    c0;
      move_tail_to(pointer_at({sa - 3'd2, 4'(rng.below(16))}));
      case_begin($sformatf("ordering-8 rank order, segment %0d", sa));
      a = 41'(rng.next());
      db = rng.next();
      dc = rng.next();
      put_alloc(0, a, 8'h03, rng.next(), 0);
      tick();
      fill_to(pointer_at({sa - 3'd1, 4'(rng.below(16))}));
      put_alloc(0, a, 8'h03, db, 1);
      tick();
      fill_to(pointer_at({sa, 4'(rng.below(16))}));
      put_alloc(0, a, 8'h01, dc, 1);
      put_loads(a, 8'h03, model.tail + 1);
      tick();
      c0 = cycle - 1;
      ticks(6);
      for (int k = 0; k < LOADS; k++)
        expect_data(c0, k, 8'h03, {48'b0, db[15:8], dc[7:0]}, "candidates of two segments");
      case_end();
      flush_all();
    endtask

    // WRAP-PASS PICKS
    // One of the 70 byte values with four bits set, of which no two OR to either one.
    function bit [7:0] four_ones(int n);
      int k;
      k = 0;
      for (int v = 0; v < 256; v++) begin
        if ($countones(8'(v)) == 4) begin
          if (k == n % 70)
            return 8'(v);
          k++;
        end
      end
      return 8'h0f;
    endfunction

    function bit [63:0] slot_data(int slot, int fill);
      bit [63:0] d;
      for (int b = 0; b < 8; b++)
        d[8*b +: 8] = four_ones(16 * b + slot + 7 * fill);
      return d;
    endfunction

    // With the queue full and tail at slot 1 of segment s, slots 1 to 15 of s hold the
    // oldest stores, and every match there is a wrap candidate of a load with age at
    // tail. Slots x and x+d (d of 1 to 5, 9 and 13) share a word, and the younger one
    // alone must be picked, which reaches every node of the suffix OR. A slot without a
    // pair in a fill has a word of its own. Each fill uses the next segment.
    task wrap_pass_picks();
      int        steps [7] = '{1, 2, 3, 4, 5, 9, 13};
      bit [15:0] pairs [$];
      int        fill_of [$];
      bit [15:0] used [$];
      bit [40:0] word [16];
      int        top [16];
      longint    load_cycle [16];
      int        classes;
      int        slot_class [16];
      bit [7:0]  base;

      foreach (steps[i])
        for (int x = 1; x + steps[i] < 16; x++)
          pairs.push_back((16'(1) << x) | (16'(1) << (x + steps[i])));
      foreach (pairs[i]) begin
        int f;
        f = 0;
        while (f < used.size() && (used[f] & pairs[i]) != 0)
          f++;
        if (f == used.size())
          used.push_back(16'h0000);
        used[f] = used[f] | pairs[i];
        fill_of.push_back(f);
      end

      for (int f = 0; f < used.size(); f++) begin
        bit [2:0] s;
        s = 3'(f);
        classes = 0;
        foreach (pairs[i]) begin
          if (fill_of[i] != f)
            continue;
          word[classes] = 41'(rng.next());
          for (int j = 1; j < 16; j++)
            if (pairs[i][j]) begin
              slot_class[j] = classes;
              top[classes] = j;
            end
          classes++;
        end
        for (int j = 1; j < 16; j++) begin
          if (used[f][j])
            continue;
          word[classes] = 41'(rng.next());
          slot_class[j] = classes;
          top[classes] = j;
          classes++;
        end

        move_tail_to(pointer_at({s, 4'd1}));
        base = model.tail;
        for (int j = 1; j < 16; j += 2) begin
          put_alloc(0, word[slot_class[j]], 8'hff, slot_data(j, f), 1);
          if (j < 15)
            put_alloc(1, word[slot_class[j + 1]], 8'hff, slot_data(j + 1, f), 1);
          tick();
        end
        fill_to(base + 8'd128);
        for (int c = 0; c < classes; c++) begin
          put_loads(word[c], 8'hff, model.tail);
          tick();
          load_cycle[c] = cycle - 1;
        end
        ticks(6);
        for (int c = 0; c < classes; c++)
          for (int k = 0; k < LOADS; k++)
            expect_data(load_cycle[c], k, 8'hff, slot_data(top[c], f),
                        $sformatf("wrap pick in segment %0d, slot %0d", s, top[c]));
        flush_all();
      end
    endtask

    // PORT DISABLE CASES
    bit [40:0]   probe_addr [3];
    bit [63:0]   probe_data [3];
    bit [40:0]   probe_miss;

    function bit [2:0] disabled_ports(bit [3:0] control);
      return control[0] ? 3'b111 : control[3:1];
    endfunction

    function void expect_exact(longint c, int p, bit [7:0] hit, bit [63:0] data, bit replay, string what);
      result_t r;
      r = result_at(c, p);
      directed_checks++;
      if (!r.valid || r.hit != hit || r.data != data || r.replay != replay)
        fail($sformatf("%s: load of cycle %0d on port %0d gave valid %0d hit %h replay %0d data %h, expected hit %h replay %0d data %h",
                       what, c, p, r.valid, r.hit, r.replay, r.data, hit, replay, data));
    endfunction

    task check_control(bit [3:0] value, string what);
      bit [31:0] data;
      axi_read(REG_CONTROL, data);
      directed_checks++;
      if (data != {28'b0, value})
        fail($sformatf("%s: CONTROL reads %h, expected %h", what, data, value));
    endtask

    // Reserved bits and the upper strobes are random.
    task set_control(bit [3:0] value);
      axi_write(REG_CONTROL, {28'(rng.next()), value}, {3'(rng.next()), 1'b1});
      check_control(value, "CONTROL write");
    endtask

    // Word 0 has data on every byte, word 1 on bytes 3:0, and word 2 has no data yet.
    task place_probe_stores();
      drain_all();
      for (int i = 0; i < 3; i++) begin
        probe_addr[i] = 41'(rng.next());
        probe_data[i] = rng.next();
      end
      probe_miss = 41'(rng.next());
      put_alloc(0, probe_addr[0], 8'hff, probe_data[0], 1);
      put_alloc(1, probe_addr[1], 8'h0f, probe_data[1], 1);
      tick();
      put_alloc(0, probe_addr[2], 8'hff, probe_data[2], 0);
      tick();
    endtask

    function void put_probe(int p, int kind);
      case (kind)
        0:       put_load(p, probe_addr[0], 8'hff, model.tail);
        1:       put_load(p, probe_addr[1], 8'h3c, model.tail);
        2:       put_load(p, probe_addr[1], 8'hf0, model.tail);
        3:       put_load(p, probe_addr[2], 8'hff, model.tail);
        default: put_load(p, probe_miss, 8'hff, model.tail);
      endcase
    endfunction

    // Kinds 2 and 4 have no older store on their bytes, so a disabled port must not replay them.
    function void expect_probe(longint c, int p, int kind, bit disabled, string what);
      case (kind)
        0:
          if (disabled)
            expect_exact(c, p, 8'h00, 64'b0, 1, what);
          else
            expect_exact(c, p, 8'hff, probe_data[0], 0, what);
        1:
          if (disabled)
            expect_exact(c, p, 8'h00, 64'b0, 1, what);
          else
            expect_exact(c, p, 8'h0c, {32'b0, probe_data[1][31:16], 16'b0}, 0, what);
        3:       expect_exact(c, p, 8'h00, 64'b0, 1, what);
        default: expect_exact(c, p, 8'h00, 64'b0, 0, what);
      endcase
    endfunction

    // Every kind on every port, one cycle each.
    task probe_ports(bit [2:0] disabled, string what);
      longint first;
      first = cycle;
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < LOADS; p++)
          put_probe(p, (k + p) % 5);
        tick();
      end
      ticks(6);
      for (int k = 0; k < 5; k++)
        for (int p = 0; p < LOADS; p++)
          expect_probe(first + k, p, (k + p) % 5, disabled[p], what);
    endtask

    // Port bits set together, then cleared one at a time.
    task port_bits_case(bit [2:0] ports);
      place_probe_stores();
      case_begin($sformatf("port bits 3:1 at %b", ports));
      probe_ports(3'b000, "before the write");
      set_control({ports, 1'b0});
      probe_ports(ports, "port bits set");
      for (int p = 0; p < LOADS; p++) begin
        if (!ports[p])
          continue;
        ports[p] = 0;
        set_control({ports, 1'b0});
        probe_ports(ports, "port bits cleared one at a time");
      end
      case_end();
    endtask

    task global_bit_case(int port);
      bit [3:0] port_bit;
      port_bit = 4'b0010 << port;
      place_probe_stores();
      case_begin($sformatf("bit 0 with port %0d", port));
      set_control(port_bit | 4'b0001);
      probe_ports(3'b111, "bit 0 and a port bit");
      set_control(port_bit);
      probe_ports(3'b001 << port, "bit 0 cleared, port bit kept");
      set_control(4'b0001);
      probe_ports(3'b111, "bit 0 alone");
      set_control(port_bit | 4'b0001);
      set_control(0);
      probe_ports(3'b000, "both cleared");
      case_end();
    endtask

    // Loads on every port in every cycle of a CONTROL write, so that one is presented in
    // the cycle whose edge completes the write and one in the cycle after it.
    task control_edge(bit [3:0] from, bit [3:0] to, bit [3:0] strobe);
      bit [3:0] after;
      longint   first;
      longint   last;
      longint   posted;
      int       guard;
      set_control(from);
      after = strobe[0] ? to : from;
      first = cycle;
      posted = cycle;
      axi_post_write(REG_CONTROL, {28'(rng.next()), to}, strobe);
      guard = 0;
      while ((axi_busy || axi_queue.size() > 0 || cycle < w_complete_cycle + 3) && guard < 100) begin
        for (int p = 0; p < LOADS; p++)
          put_probe(p, int'((cycle + p) % 2));
        tick();
        guard++;
      end
      last = cycle - 1;
      ticks(6);
      if (w_complete_cycle < posted || w_complete_cycle + 2 > last) begin
        fail($sformatf("CONTROL write completed at %0d, outside the loads of cycles %0d to %0d",
                       w_complete_cycle, first, last));
        return;
      end
      for (longint c = first; c <= last; c++) begin
        bit [2:0] disabled;
        disabled = disabled_ports((c <= w_complete_cycle) ? from : after);
        for (int p = 0; p < LOADS; p++)
          expect_probe(c, p, int'((c + p) % 2), disabled[p],
                       $sformatf("CONTROL %h to %h, strobe %b, edge %0d", from, to, strobe, w_complete_cycle));
      end
      check_control(after, "after the write");
    endtask

    task control_edge_case(int port);
      bit [3:0] port_bit;
      bit [3:0] next_bit;
      port_bit = 4'b0010 << port;
      next_bit = 4'b0010 << ((port + 1) % LOADS);
      place_probe_stores();
      case_begin($sformatf("CONTROL write edge on port %0d", port));
      control_edge(4'b0000, port_bit, 4'b0001);
      control_edge(port_bit, 4'b0000, 4'b1111);
      control_edge(4'b0001, port_bit, 4'b0011);
      control_edge(port_bit, 4'b0001, 4'b0001);
      control_edge(port_bit, next_bit, 4'b1001);
      control_edge(port_bit | 4'b0001, 4'b0000, 4'b0101);
      control_edge(port_bit, 4'b0000, 4'b1110);
      control_edge(port_bit, 4'b0000, 4'b0000);
      set_control(0);
      case_end();
    endtask

    // Random CONTROL writes and reads under random traffic; every result goes to the model.
    task control_traffic_case();
      bit [3:0]  value;
      bit [31:0] data;
      bit [3:0]  strobe;
      drain_all();
      case_begin("CONTROL writes in load traffic");
      ctl.k_pool = 2;
      ctl.k_load = 100;
      ctl.k_alloc = 70;
      ctl.k_burst = 50;
      ctl.k_data_valid = 80;
      ctl.k_data_write = 50;
      ctl.k_retire = 60;
      ctl.k_drain_ready = 60;
      ctl.k_old_age = 30;
      ctl.k_flush = 5;
      ctl.k_axi_gap = 30;
      ctl.k_axi_ready = 60;
      ctl.background = 1;
      value = 0;
      for (int i = 0; i < 32; i++) begin
        data = 32'(rng.next());
        if (rng.chance(60))
          data[0] = 0;
        strobe = rng.chance(80) ? 4'(rng.next()) | 4'b0001 : 4'(rng.next());
        if (strobe[0])
          value = data[3:0];
        axi_write(REG_CONTROL, data, strobe);
        ticks(int'(rng.below(12)));
        if (i % 2 == 1)
          check_control(value, "CONTROL under traffic");
        else
          ticks(10);
      end
      ctl.k_flush = 0;
      background_off();
      set_control(0);
      drain_all();
      ticks(6);
      case_end();
    endtask

    // Result of a load of the replay case, presented in cycle c.
    function void expect_replay_load(longint c, int p, bit disabled, longint data_cycle, longint handshake,
                                     bit [63:0] d, string what);
      if (handshake >= 0 && c >= handshake + DRAIN_DELAY)
        expect_exact(c, p, 8'h00, 64'b0, 0, what);
      else if (disabled || data_cycle < 0 || c <= data_cycle)
        expect_exact(c, p, 8'h00, 64'b0, 1, what);
      else
        expect_exact(c, p, 8'hff, d, 0, what);
    endfunction

    // A load on the port that replays is presented again in the cycle after its result, six
    // cycles after the last time, and six of them keep the port busy in every cycle. The
    // other ports take a new load of the same word in every cycle.
    task replay_case(int port);
      bit [40:0] a;
      bit [63:0] d;
      bit [7:0]  pointer;
      longint    copies [$];
      longint    others [$];
      longint    write_edge [3];
      longint    posted;
      longint    data_cycle;
      longint    handshake;
      int        writes;
      int        fresh;
      int        guard;
      bit        retired;
      int        replays_disabled;
      int        forwards_enabled;
      int        window_left;

      drain_all();
      case_begin($sformatf("replayed load on port %0d", port));
      a = 41'(rng.next());
      d = rng.next();
      pointer = model.tail;
      put_alloc(0, a, 8'hff, d, 0);
      tick();
      write_edge = '{-1, -1, -1};
      posted = -1;
      data_cycle = -1;
      handshake = -1;
      writes = 0;
      fresh = 6;
      retired = 0;
      replays_disabled = 0;
      forwards_enabled = 0;
      window_left = 0;
      guard = 0;
      while (guard < 400) begin
        bit presented;
        presented = 0;

        // completion edge of the last write
        if (writes > 0 && write_edge[writes - 1] < 0 && w_complete_cycle >= posted)
          write_edge[writes - 1] = w_complete_cycle;

        // results of the loads of six cycles ago
        if (copies.size() > 0 && copies[0] == cycle - 6) begin
          longint   c;
          bit       disabled;
          result_t  r;
          c = copies.pop_front();
          disabled = (write_edge[0] >= 0 && c > write_edge[0] && (write_edge[1] < 0 || c <= write_edge[1])) ||
                     (write_edge[2] >= 0 && c > write_edge[2]);
          expect_replay_load(c, port, disabled, data_cycle, handshake, d, "replayed load");
          r = result_at(c, port);
          if (r.replay) begin
            put_load(port, a, 8'hff, pointer + 1);
            copies.push_back(cycle);
            presented = 1;
            if (disabled && data_cycle >= 0 && c > data_cycle)
              replays_disabled++;
          end else if (handshake >= 0 && disabled) begin
            window_left++;
          end else if (r.hit != 0 && write_edge[1] >= 0 && c > write_edge[1]) begin
            forwards_enabled++;
          end
        end
        if (others.size() > 0 && others[0] == cycle - 6) begin
          longint c;
          c = others.pop_front();
          for (int p = 0; p < LOADS; p++)
            if (p != port)
              expect_replay_load(c, p, 0, data_cycle, handshake, d, "load on an enabled port");
        end

        // disable, data write, enable, disable again, then retire and drain
        if (writes == 0 && fresh == 0) begin
          axi_post_write(REG_CONTROL, 32'b0010 << port);
          posted = cycle;
          writes = 1;
        end
        if (writes == 1 && write_edge[0] >= 0 && data_cycle < 0 && cycle > write_edge[0] + 6) begin
          put_data(0, pointer[6:0], d);
          data_cycle = cycle;
        end
        if (writes == 1 && data_cycle >= 0 && cycle > data_cycle + 12) begin
          axi_post_write(REG_CONTROL, 32'b0);
          posted = cycle;
          writes = 2;
        end
        if (writes == 2 && write_edge[1] >= 0 && copies.size() == 0) begin
          axi_post_write(REG_CONTROL, 32'b0010 << port);
          posted = cycle;
          writes = 3;
        end
        if (writes == 3 && write_edge[2] >= 0 && !retired) begin
          if (fresh == 0 && copies.size() == 0)
            fresh = 6;
          if (cycle > write_edge[2] + 12) begin
            ctl.drive.retire = 1;
            retired = 1;
          end
        end
        ctl.drive.drain_ready = retired;
        if (writes == 3 && handshake >= 0 && copies.size() == 0 && fresh == 0)
          break;

        // new loads
        if (!presented && fresh > 0) begin
          put_load(port, a, 8'hff, pointer + 1);
          copies.push_back(cycle);
          fresh--;
        end
        for (int p = 0; p < LOADS; p++)
          if (p != port)
            put_load(p, a, 8'hff, pointer + 1);
        others.push_back(cycle);

        tick();
        if (retired && handshake < 0 && o.drain_valid && applied.drain_ready)
          handshake = cycle - 1;
        guard++;
      end
      if (guard >= 400)
        fail($sformatf("the replay case on port %0d does not complete", port));
      ticks(6);
      while (others.size() > 0) begin
        longint c;
        c = others.pop_front();
        for (int p = 0; p < LOADS; p++)
          if (p != port)
            expect_replay_load(c, p, 0, data_cycle, handshake, d, "load on an enabled port");
      end
      if (replays_disabled == 0 || forwards_enabled == 0 || window_left == 0)
        fail($sformatf("replay case on port %0d: %0d replays with data while disabled, %0d forwards after the enable, %0d ends after the drain",
                       port, replays_disabled, forwards_enabled, window_left));
      set_control(0);
      case_end();
    endtask

    // AXI reset alone with port bits set and loads on every port in every cycle.
    task axi_reset_case(bit [3:0] value, bit phase);
      longint    first;
      longint    last;
      longint    edge_before;
      longint    reset_start;
      place_probe_stores();
      case_begin($sformatf("AXI reset with CONTROL at %h", value));
      set_control(value);
      first = cycle;
      edge_before = axi_reset_edge;
      reset_start = -1;
      for (int k = 0; k < 16; k++) begin
        if (k >= 3 && reset_start < 0 && en_next == phase) begin
          ctl.aresetn_next = 0;
          axi_drop();
          reset_start = cycle;
        end else if (!ctl.aresetn_next && cycle == reset_start + 4) begin
          ctl.aresetn_next = 1;
          axi_post_read(REG_CONTROL);
        end
        for (int p = 0; p < LOADS; p++)
          put_probe(p, int'((cycle + p) % 2));
        tick();
      end
      last = cycle - 1;
      ticks(6);
      if (axi_reset_edge == edge_before || axi_reset_edge >= last) begin
        fail("the AXI reset was not taken during the loads");
        return;
      end
      for (longint c = first; c <= last; c++) begin
        bit [2:0] disabled;
        disabled = disabled_ports((c <= axi_reset_edge) ? value : 4'b0000);
        for (int p = 0; p < LOADS; p++)
          expect_probe(c, p, int'((c + p) % 2), disabled[p],
                       $sformatf("AXI reset at %0d with CONTROL %h", axi_reset_edge, value));
      end
      axi_wait();
      directed_checks++;
      if (axi_rdata != 0)
        fail($sformatf("CONTROL reads %h in the first access after the AXI reset", axi_rdata));
      probe_ports(3'b000, "after the AXI reset");
      case_end();
    endtask

    // TESTS

    // Sustained run: full queue, three searches, one store write and one drain a cycle.
    task test_workload();
      longint start;
      longint start_results;
      longint start_writes;
      longint start_drains;
      longint window;
      real    start_ns;
      real    end_ns;

      ctl.k_pool = 4;
      ctl.k_miss = 3;
      ctl.k_load = 100;
      ctl.k_old_age = 30;
      ctl.k_data_valid = 100;
      ctl.k_data_write = 0;
      ctl.k_flush = 0;
      ctl.k_error = 0;

      // fill with bursts of two, retiring behind
      ctl.k_alloc = 100;
      ctl.k_burst = 100;
      ctl.k_retire = 100;
      ctl.k_retire_max = 3;
      ctl.k_drain_ready = 0;
      ctl.background = 1;
      while (st_free_seen != 0)
        tick();

      // steady state
      ctl.k_burst = 0;
      ctl.k_retire_max = 1;
      ctl.k_drain_ready = 100;
      ticks(100);
      window = 1500;
      start = cycle;
      start_ns = $realtime;
      start_results = stat_results;
      start_writes = stat_store_writes;
      start_drains = stat_drains;
      ticks(int'(window));
      end_ns = $realtime;
      $display("FIGURE searches_per_cycle %0.3f", real'(stat_results - start_results) / real'(window));
      $display("FIGURE store_writes_per_cycle %0.3f", real'(stat_store_writes - start_writes) / real'(window));
      $display("FIGURE drains_per_cycle %0.3f", real'(stat_drains - start_drains) / real'(window));
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      if (stat_results - start_results < LOADS * window)
        fail($sformatf("%0d results in the %0d-cycle window, below %0d searches a cycle",
                       stat_results - start_results, window, LOADS));
      if (stat_store_writes - start_writes < window)
        fail($sformatf("%0d store writes in the %0d-cycle window, below one a cycle",
                       stat_store_writes - start_writes, window));
      if (stat_drains - start_drains != window)
        fail($sformatf("%0d drains in the %0d-cycle window", stat_drains - start_drains, window));

      // drain stalls, then one drain a cycle again
      for (int i = 0; i < 3; i++) begin
        ctl.k_drain_ready = 0;
        ctl.drive.drain_ready = 0;
        ticks(6 + i);
        ctl.k_drain_ready = 100;
        ctl.drive.drain_ready = 1;
        start_drains = stat_drains;
        ticks(40);
        if (stat_drains - start_drains != 40)
          fail($sformatf("%0d drains in the 40 cycles after drain_ready rose", stat_drains - start_drains));
      end
      background_off();
      drain_all();
      read_all_registers();
    endtask

    // Bursts of two allocations a cycle down to st_free 0, with mixed bundles.
    task test_bursts();
      bit [31:0] data;
      ctl.k_pool = 3;
      ctl.k_alloc = 90;
      ctl.k_burst = 85;
      ctl.k_data_valid = 60;
      ctl.k_data_write = 60;
      ctl.k_retire = 70;
      ctl.k_retire_max = 3;
      ctl.k_flush = 0;
      ctl.k_error = 0;
      ctl.k_old_age = 20;
      for (int phase = 0; phase < 6; phase++) begin
        ctl.k_drain_ready = (phase % 2 == 0) ? 5 : 90;
        ctl.background = 1;
        ticks(300);
        if (phase % 3 == 2)
          new_pool();
      end
      background_off();
      if (stat_full_cycles == 0)
        fail("the burst traffic never reached st_free 0");
      drain_all();
      read_all_registers();
      axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, data);
      if (data != 0)
        fail($sformatf("legal traffic gave %0d protocol errors", data));
    endtask

    // A load followed by a younger store to its address, at the pointer age.
    task younger_store_case(bit [7:0] age);
      bit [40:0] a;
      bit [63:0] d;
      longint    c0;
      a = pool[0];
      d = rng.next();
      move_tail_to(age);
      put_load(0, a, 8'hff, age);
      tick();
      c0 = cycle - 1;
      put_alloc(0, a, 8'hff, d, 0);
      put_load(1, a, 8'hff, age);
      put_load(2, a, 8'hff, age + 1);
      tick();
      put_load(0, a, 8'hff, age);
      put_load(1, a, 8'hff, age + 1);
      tick();
      put_data(0, age[6:0], d);
      put_load(0, a, 8'hff, age);
      put_load(1, a, 8'hff, age + 1);
      tick();
      put_load(0, a, 8'hff, age);
      put_load(1, a, 8'hff, age + 1);
      put_alloc(0, a, 8'h0f, rng.next(), 1);
      put_load(2, a, 8'hff, age + 1);
      tick();
      ticks(6);
      expect_result(c0, 0, 8'h00, 0, "load before a younger store");
      expect_result(c0 + 1, 1, 8'h00, 0, "younger store in the same cycle");
      expect_result(c0 + 1, 2, 8'h00, 1, "older store in the same cycle without data");
      expect_result(c0 + 2, 0, 8'h00, 0, "younger store without data");
      expect_result(c0 + 2, 1, 8'h00, 1, "older store without data");
      expect_result(c0 + 3, 0, 8'h00, 0, "younger store, data write in the same cycle");
      expect_result(c0 + 3, 1, 8'h00, 1, "data write in the same cycle is not seen");
      expect_result(c0 + 4, 0, 8'h00, 0, "younger store with data");
      expect_result(c0 + 4, 1, 8'hff, 0, "older store with data");
      expect_result(c0 + 4, 2, 8'hff, 0, "older store with data, younger allocation");
      drain_all();
    endtask

    task test_forward();
      bit [40:0] a;
      bit [63:0] d [3];
      longint    c0;
      ctl.k_pool = 2;

      // younger stores inside the segment of age-1, in the next segment, and after a wrap
      younger_store_case(8'd5);
      younger_store_case(8'd16);
      younger_store_case(8'd63);
      younger_store_case(8'd127);
      younger_store_case(8'd128);
      younger_store_case(8'd144);
      younger_store_case(8'd200);
      younger_store_case(8'd0);

      // rank order of the segments below the age
      for (int s = 0; s < 8; s++)
        rank_order_case(3'(s));
      drain_all();

      // partial byte overlap across three stores
      a = pool[1];
      for (int i = 0; i < 3; i++)
        d[i] = rng.next();
      put_alloc(0, a, 8'h0f, d[0], 1);
      put_alloc(1, a, 8'h3c, d[1], 1);
      tick();
      put_alloc(0, a, 8'hc0, d[2], 0);
      put_load(0, a, 8'hff, model.tail);
      put_load(1, a, 8'hff, model.tail + 1);
      put_load(2, a, 8'h3f, model.tail + 1);
      tick();
      c0 = cycle - 1;
      put_load(0, a, 8'h03, model.tail - 1);
      put_load(1, a, 8'hf0, model.tail - 2);
      put_load(2, a, 8'h80, model.tail - 1);
      tick();
      ticks(6);
      expect_result(c0, 0, 8'h3f, 0, "merge of two stores");
      expect_result(c0, 1, 8'h00, 1, "youngest byte without data");
      expect_result(c0, 2, 8'h3f, 0, "bytes older than the unready store");
      expect_result(c0 + 1, 0, 8'h03, 0, "low bytes from the oldest store");
      expect_result(c0 + 1, 1, 8'h00, 0, "no store writes the high bytes");
      drain_all();

      // mixed bundle: store A, load, store B on one address
      a = pool[0];
      d[0] = rng.next();
      d[1] = rng.next();
      put_alloc(0, a, 8'hff, d[0], 1);
      put_alloc(1, a, 8'hff, d[1], 1);
      put_load(0, a, 8'hff, model.tail + 1);
      put_load(1, a, 8'hff, model.tail);
      put_load(2, a, 8'hff, model.tail + 2);
      tick();
      c0 = cycle - 1;
      ticks(6);
      expect_result(c0, 0, 8'hff, 0, "load between two stores of its bundle");
      expect_result(c0, 1, 8'h00, 0, "load ahead of both stores");
      expect_result(c0, 2, 8'hff, 0, "load after both stores");
      if (result_at(c0, 0).data != d[0] || result_at(c0, 2).data != d[1])
        fail("mixed bundle forwarded the wrong store");
      drain_all();

      // random mixed bundles on two addresses, forwarding disabled at times
      ctl.k_load = 100;
      ctl.k_alloc = 80;
      ctl.k_burst = 60;
      ctl.k_data_valid = 60;
      ctl.k_data_write = 60;
      ctl.k_retire = 50;
      ctl.k_drain_ready = 50;
      ctl.k_old_age = 40;
      ctl.k_miss = 2;
      ctl.background = 1;
      for (int i = 0; i < 6; i++) begin
        ticks(150);
        axi_post_write(REG_CONTROL, 32'(i % 2 == 0));
        ticks(100);
        new_pool();
      end
      axi_write(REG_CONTROL, 0);
      ctl.k_pool = 8;
      ticks(300);
      background_off();
      drain_all();
    endtask

    // Exactly 128 entries, loads at both ends, a 129th allocation, and wrap-around.
    task test_wrap();
      bit [31:0] data;
      longint    c0;
      bit [7:0]  h;
      bit [7:0]  t;
      for (int lap = 0; lap < 3; lap++) begin
        if (lap == 1)
          move_tail_to(8'h80);
        if (lap == 2)
          move_tail_to(8'h40);
        fill_queue(90);
        h = model.head;
        t = model.tail;
        if (distance(h, t) != 128)
          fail($sformatf("queue holds %0d entries, expected 128", distance(h, t)));
        put_load(0, pool[0], 8'hff, t);
        put_load(1, pool[1], 8'hff, h);
        put_load(2, pool[0], 8'hff, h + 8'd64);
        tick();
        c0 = cycle - 1;
        put_load(0, pool[1], 8'hff, t);
        put_load(1, pool[2], 8'hff, t - 1);
        put_load(2, pool[0], 8'hff, h + 1);
        tick();
        axi_read(REG_POINTERS, data);
        ticks(2);
        expect_result(c0, 1, 8'h00, 0, "load with age at head");

        // 129th allocation on st0, then on both ports
        put_alloc(0, pool[0], 8'hff, rng.next(), 1);
        put_load(0, pool[0], 8'hff, t);
        tick();
        put_alloc(0, pool[1], 8'hff, rng.next(), 1);
        put_alloc(1, pool[2], 8'hff, rng.next(), 1);
        put_load(1, pool[1], 8'hff, t);
        tick();
        ticks(4);
        axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, data);
        axi_read(REG_ERROR, data);
        axi_write(REG_ERROR, 1);
        axi_read(REG_POINTERS, data);

        // release one entry: two allocations with one free
        for (bit [7:0] p = model.commit; p != model.tail; p++)
          if (!model.entry[p[6:0]].ready) begin
            put_data(0, p[6:0], rng.next());
            tick();
          end
        ctl.drive.retire = 1;
        tick();
        while (!(o.drain_valid && sq_up))
          tick();
        ctl.drive.drain_ready = 1;
        tick();
        ticks(3);
        put_alloc(0, pool[2], 8'hff, rng.next(), 1);
        put_alloc(1, pool[3], 8'hff, rng.next(), 1);
        put_load(0, pool[2], 8'hff, model.tail + 1);
        tick();
        ticks(6);
        axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, data);
        axi_read(REG_POINTERS, data);
        drain_all();
        put_load(0, pool[0], 8'hff, model.tail);
        put_load(1, pool[0], 8'hff, model.head);
        tick();
        ticks(6);
      end

      // wrap candidates
      for (int s = 0; s < 8; s++)
        wrap_last_case(3'(s));
      wrap_pass_picks();

      // random traffic over several laps
      ctl.k_pool = 4;
      ctl.k_alloc = 90;
      ctl.k_burst = 70;
      ctl.k_retire = 80;
      ctl.k_drain_ready = 60;
      ctl.k_data_valid = 80;
      ctl.k_data_write = 50;
      ctl.k_old_age = 50;
      ctl.background = 1;
      for (int i = 0; i < 4; i++) begin
        ctl.k_drain_ready = (i % 2 == 0) ? 0 : 90;
        ticks(200);
      end
      background_off();
      drain_all();
      read_all_registers();
    endtask

    // Loads around a drain handshake against the L1 model, and readout against drain.
    task drain_window_case(int lead);
      bit [40:0] a;
      bit [63:0] d;
      bit        saw;
      longint    d_cycle;
      int        guard;
      a = pool[rng.below(2)];
      d = rng.next();
      put_alloc(0, a, pick_store_mask(), rng.next(), 1);
      put_alloc(1, a, 8'hff, d, 1);
      tick();
      ctl.drive.retire = 2;
      tick();
      // wait for the offer, holding drain_ready low
      guard = 0;
      while (model.head != model.tail) begin
        saw = o.drain_valid;
        if (saw && rng.chance(40)) begin
          for (int k = 0; k < lead; k++) begin
            for (int p = 0; p < LOADS; p++)
              put_load(p, a, pick_load_mask(), model.tail);
            tick();
          end
          for (int p = 0; p < LOADS; p++)
            put_load(p, a, pick_load_mask(), model.tail);
          ctl.drive.drain_ready = 1;
          tick();
          for (int k = 0; k < 5; k++) begin
            for (int p = 0; p < LOADS; p++)
              put_load(p, a, pick_load_mask(), model.tail);
            ctl.drive.drain_ready = rng.chance(50);
            tick();
          end
        end else begin
          for (int p = 0; p < LOADS; p++)
            put_load(p, a, pick_load_mask(), model.tail);
          tick();
        end
        guard++;
        if (guard > 200) begin
          fail("stores are not drained");
          return;
        end
      end
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < LOADS; p++)
          put_load(p, a, pick_load_mask(), model.tail);
        tick();
      end
    endtask

    task test_drain();
      bit [31:0] data;
      drain_release_case();
      full_release_case();
      ctl.k_pool = 2;
      for (int i = 0; i < 12; i++)
        drain_window_case(2 + i % 3);

      // back-to-back drains to one address under loads every cycle
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 8; i++) begin
          put_alloc(0, pool[0], pick_store_mask(), rng.next(), 1);
          put_alloc(1, pool[i % 2], pick_store_mask(), rng.next(), 1);
          ctl.drive.retire = 2'(model.unretired() > 2 ? 2 : model.unretired());
          for (int p = 0; p < LOADS; p++)
            put_load(p, pool[p % 2], pick_load_mask(), model.tail + 8'(p % 3));
          tick();
        end
        ctl.drive.retire = 2'(model.unretired() > 3 ? 3 : model.unretired());
        tick();
        ctl.drive.retire = 2'(model.unretired() > 3 ? 3 : model.unretired());
        tick();
        for (int k = 0; k < 30; k++) begin
          for (int p = 0; p < LOADS; p++)
            put_load(p, pool[p % 2], pick_load_mask(), model.tail);
          ctl.drive.retire = 2'(model.unretired() > 3 ? 3 : model.unretired());
          ctl.drive.drain_ready = (round % 2 == 0) ? 1 : rng.chance(60);
          tick();
        end
      end

      // entry readout against drain
      for (int i = 0; i < 10; i++) begin
        put_alloc(0, pool[0], 8'hff, rng.next(), 1);
        put_alloc(1, pool[1], 8'hf0, rng.next(), i % 2);
        tick();
        ctl.drive.retire = 1;
        tick();
        axi_write(REG_READ_INDEX, {25'b0, model.head[6:0]});
        for (int w = 0; w < 4; w++)
          axi_post_read(REG_ENTRY_DATA_LO + 12'(4 * w));
        for (int k = 0; k < 24; k++) begin
          ctl.drive.drain_ready = (k >= i) && rng.chance(70);
          if (k == 10 && model.unretired() > 0 && model.entry[model.commit[6:0]].ready)
            ctl.drive.retire = 1;
          tick();
        end
        axi_wait();
        for (int w = 0; w < 4; w++)
          axi_read(REG_ENTRY_DATA_LO + 12'(4 * w), data);
        drain_all();
        axi_read(REG_ENTRY_STATUS, data);
      end

      // sustained drains, drain_ready toggled
      ctl.k_pool = 3;
      ctl.k_alloc = 70;
      ctl.k_burst = 50;
      ctl.k_data_valid = 90;
      ctl.k_data_write = 40;
      ctl.k_retire = 90;
      ctl.k_old_age = 10;
      ctl.background = 1;
      for (int i = 0; i < 8; i++) begin
        ctl.k_drain_ready = (i % 2 == 0) ? 0 : 100;
        ticks(40 + 10 * i);
      end
      background_off();
      drain_all();
      read_all_registers();
    endtask

    // Flush and retire with loads in flight, and the same-cycle cases.
    task test_flush();
      bit [31:0] data;
      bit [40:0] a;
      longint    c0;
      flush_reallocation_case();
      a = pool[0];
      for (int i = 0; i < 8; i++) begin
        // stores, some retired, then a flush with loads in flight
        put_alloc(0, a, 8'hff, rng.next(), 1);
        put_alloc(1, a, 8'h0f, rng.next(), 1);
        tick();
        put_alloc(0, a, 8'hf0, rng.next(), i % 2);
        put_alloc(1, pool[1], 8'hff, rng.next(), 0);
        for (int p = 0; p < LOADS; p++)
          put_load(p, a, 8'hff, model.tail + 8'(p % 3));
        ctl.drive.retire = 1;
        tick();
        for (int p = 0; p < LOADS; p++)
          put_load(p, a, 8'hff, model.tail - 8'(p));
        ctl.drive.retire = 2'(i % 3);
        ctl.drive.flush = 1;
        put_alloc(0, a, 8'hff, rng.next(), 1);
        put_data(1, model.tail[6:0] - 7'd2, rng.next());
        tick();
        c0 = cycle - 1;
        for (int p = 0; p < LOADS; p++)
          put_load(p, a, 8'hff, model.tail);
        put_alloc(0, a, 8'h33, rng.next(), 1);
        put_data(1, model.tail[6:0], rng.next());
        tick();
        for (int p = 0; p < LOADS; p++)
          put_load(p, a, 8'hff, model.tail);
        ctl.drive.retire = 1;
        ctl.drive.flush = i % 2;
        tick();
        ticks(6);
        axi_read(REG_POINTERS, data);
        drain_all();
      end

      // retire before the data write: protocol error, drain waits for the data
      put_alloc(0, a, 8'hff, rng.next(), 0);
      put_alloc(1, a, 8'hff, rng.next(), 1);
      tick();
      ctl.drive.retire = 2;
      for (int p = 0; p < LOADS; p++)
        put_load(p, a, 8'hff, model.tail);
      tick();
      for (int k = 0; k < 14; k++) begin
        ctl.drive.drain_ready = 1;
        put_load(0, a, 8'hff, model.tail);
        tick();
      end
      if (model.head != model.tail - 2)
        fail("a store without data was drained");
      axi_read(REG_ERROR, data);
      if (data != 1)
        fail("retire without data does not set the error flag");
      axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, data);
      put_data(0, model.tail[6:0] - 7'd2, rng.next());
      put_load(0, a, 8'hff, model.tail);
      tick();
      put_load(0, a, 8'hff, model.tail);
      ctl.drive.drain_ready = 1;
      tick();
      drain_all();
      axi_write(REG_ERROR, 1);
      axi_read(REG_ERROR, data);

      // random traffic with flushes
      ctl.k_pool = 3;
      ctl.k_flush = 40;
      ctl.k_alloc = 80;
      ctl.k_burst = 50;
      ctl.k_retire = 50;
      ctl.k_drain_ready = 60;
      ctl.k_data_write = 50;
      ctl.k_old_age = 30;
      ctl.background = 1;
      ticks(900);
      background_off();
      drain_all();
      read_all_registers();
    endtask

    // Every case of the collision table not covered by another run, and protocol errors.
    task test_collide();
      bit [31:0] data;
      bit [40:0] a;
      bit [63:0] d0;
      bit [63:0] d1;
      longint    c0;
      int        guard;
      a = pool[0];

      // allocation by st0 and a data write by st1 to its index
      d0 = rng.next();
      put_alloc(0, a, 8'hff, rng.next(), 0);
      put_data(1, model.tail[6:0], d0);
      put_load(0, a, 8'hff, model.tail + 1);
      tick();
      c0 = cycle - 1;
      put_load(0, a, 8'hff, model.tail);
      tick();
      ticks(5);
      expect_result(c0, 0, 8'h00, 1, "same-cycle data write is not seen");
      expect_result(c0 + 1, 0, 8'hff, 0, "data write of st1 landed on the new entry");
      if (result_at(c0 + 1, 0).data != d0)
        fail("data write of st1 did not land on the entry of st0");

      // two data writes to one entry in one cycle
      d0 = rng.next();
      d1 = rng.next();
      put_data(0, model.tail[6:0] - 7'd1, d0);
      put_data(1, model.tail[6:0] - 7'd1, d1);
      tick();
      put_load(0, a, 8'hff, model.tail);
      tick();
      c0 = cycle - 1;
      ticks(5);
      if (result_at(c0, 0).data != d1)
        fail("two data writes in one cycle: st1's data is not kept");

      // data write to a free entry and to a retired entry with data
      ctl.drive.retire = 1;
      tick();
      put_data(0, model.tail[6:0] + 7'd5, rng.next());
      put_data(1, model.tail[6:0] - 7'd1, rng.next());
      tick();
      // data write to a retired entry without data
      put_alloc(0, a, 8'hff, rng.next(), 0);
      tick();
      ctl.drive.retire = 1;
      tick();
      put_data(0, model.tail[6:0] - 7'd1, rng.next());
      tick();
      ticks(4);
      axi_read(REG_COUNTER_BASE + 4 * CNT_ERRORS, data);
      if (data != 3)
        fail($sformatf("PROTOCOL_ERRORS %0d, expected 3", data));

      // retire count beyond the unretired entries, retire and flush together
      put_alloc(0, a, 8'hff, rng.next(), 1);
      tick();
      ctl.drive.retire = 3;
      tick();
      put_alloc(0, a, 8'hff, rng.next(), 1);
      put_alloc(1, a, 8'hff, rng.next(), 1);
      tick();
      ctl.drive.retire = 1;
      ctl.drive.flush = 1;
      put_load(0, a, 8'hff, model.tail);
      tick();
      c0 = cycle - 1;
      put_load(0, a, 8'hff, model.tail);
      tick();
      ticks(5);
      axi_read(REG_POINTERS, data);
      if (data[23:16] != data[15:8])
        fail("tail did not move to commit after retire and flush");
      drain_all();

      // protocol error in the cycle of the W1C write keeps the flag set
      for (int i = 0; i < 4; i++) begin
        put_data(0, model.tail[6:0] + 7'd3, rng.next());
        tick();
        ticks(4);
        axi_post_write(REG_ERROR, 1);
        guard = 0;
        // inject an error in the cycle whose edge is predicted to complete the write
        while (!(axi_busy && axi_op.write && !w_complete && en_next &&
                 (aw_done || (m_awvalid && awready_seen)) &&
                 (w_done || (m_wvalid && wready_seen))) && guard < 60) begin
          tick();
          guard++;
        end
        if (guard >= 60)
          fail("the completion edge of the ERROR write was not predicted");
        if (i % 2 == 0)
          put_data(0, model.tail[6:0] + 7'd3, rng.next());
        tick();
        if (w_complete_cycle != cycle - 1)
          fail($sformatf("ERROR write completed at %0d, predicted %0d", w_complete_cycle, cycle - 1));
        axi_wait();
        ticks(4);
        axi_read(REG_ERROR, data);
        if (data[0] != (i % 2 == 0))
          fail($sformatf("error flag %0d after W1C with an error %s its cycle", data[0],
                         (i % 2 == 0) ? "in" : "outside"));
      end

      // counter increment and clear in one cycle: the clear wins
      for (int k = 0; k < 3; k++) begin
        put_alloc(0, a, 8'hff, rng.next(), k != 2);
        tick();
        axi_post_write(REG_COUNTER_BASE + 12'(4 * k), 32'hffffffff);
        guard = 0;
        while ((axi_busy || axi_queue.size() > 0) && guard < 100) begin
          for (int p = 0; p < LOADS; p++)
            put_load(p, a, 8'hff, model.tail);
          tick();
          guard++;
        end
        ticks(8);
        axi_read(REG_COUNTER_BASE + 12'(4 * k), data);
        drain_all();
      end

      // forwarding disable changed with loads in flight
      put_alloc(0, a, 8'hff, rng.next(), 1);
      put_alloc(1, pool[1], 8'h0f, rng.next(), 1);
      tick();
      for (int i = 0; i < 6; i++) begin
        axi_post_write(REG_CONTROL, 32'(i % 2 == 0), (i == 4) ? 4'b1110 : 4'b0001);
        guard = 0;
        while ((axi_busy || axi_queue.size() > 0) && guard < 100) begin
          for (int p = 0; p < LOADS; p++)
            put_load(p, pool[p % 2], pick_load_mask(), model.tail);
          tick();
          guard++;
        end
        for (int k = 0; k < 8; k++) begin
          for (int p = 0; p < LOADS; p++)
            put_load(p, pool[p % 2], pick_load_mask(), model.tail);
          tick();
        end
      end
      axi_write(REG_CONTROL, 0);
      drain_all();

      // ordering cases
      late_retire_case();
      data_write_load_case();
      same_cycle_bypass_case();
      drain_all();

      // random traffic with protocol errors
      ctl.k_pool = 3;
      ctl.k_error = 60;
      ctl.k_flush = 10;
      ctl.k_alloc = 80;
      ctl.k_burst = 60;
      ctl.k_data_write = 60;
      ctl.k_retire = 60;
      ctl.k_drain_ready = 60;
      ctl.background = 1;
      for (int i = 0; i < 4; i++) begin
        ticks(200);
        axi_post_read(REG_COUNTER_BASE + 4 * CNT_ERRORS);
        axi_post_read(REG_ERROR);
        axi_post_read(REG_POINTERS);
      end
      ctl.k_error = 0;
      background_off();
      drain_all();
      ticks(6);
      read_all_registers();
    endtask

    // Register map, strobes, unmapped addresses, counters and entry readout.
    task test_axi();
      bit [31:0] data;
      bit [11:0] addr;
      bit [3:0]  strobes [COUNTERS] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1110, 4'b0000};
      // control and index with strobes
      axi_write(REG_CONTROL, 32'hffffffff);
      axi_read(REG_CONTROL, data);
      axi_write(REG_CONTROL, 32'h0, 4'b1110);
      axi_read(REG_CONTROL, data);
      axi_write(REG_CONTROL | 12'h3, 32'h0, 4'b0001);
      axi_read(REG_CONTROL | 12'h2, data);
      // bits 3:0 with the reserved bits written as 1
      for (int v = 0; v < 16; v++) begin
        axi_write(REG_CONTROL, 32'hfffffff0 | 32'(v));
        check_control(4'(v), "CONTROL with reserved bits set");
      end
      axi_write(REG_CONTROL, 32'h0000000a, 4'b0001);
      check_control(4'ha, "CONTROL written by byte 0 alone");
      // no change without wstrb[0]
      axi_write(REG_CONTROL, 32'hfffffff5, 4'b1110);
      check_control(4'ha, "CONTROL write without byte 0");
      axi_write(REG_CONTROL, 32'h00000005, 4'b0000);
      check_control(4'ha, "CONTROL write without strobes");
      axi_write(REG_CONTROL, 32'hfffffff5, 4'b0001);
      check_control(4'h5, "CONTROL written by byte 0 alone");
      axi_write(REG_CONTROL, 32'h0);
      check_control(4'h0, "CONTROL cleared");
      axi_write(REG_READ_INDEX, 32'hffffffff);
      axi_read(REG_READ_INDEX, data);
      axi_write(REG_READ_INDEX, 32'h2a, 4'b0001);
      axi_read(REG_READ_INDEX | 12'h1, data);
      axi_write(REG_READ_INDEX, 32'h55, 4'b0010);
      axi_read(REG_READ_INDEX, data);
      // read-only registers ignore writes
      for (int a = 1; a < 8; a++)
        if (a != 2 && a != 3)
          axi_write(12'(4 * a), 32'hffffffff);
      read_all_registers();
      // unmapped addresses
      for (int i = 0; i < 12; i++) begin
        case (i % 3)
          0: addr = 12'h020 + 12'(4 * rng.below(8));
          1: addr = 12'h05c + 12'(4 * rng.below(20));
          default: addr = 12'h100 + 12'(rng.below(12'hf00));
        endcase
        axi_write(addr, 32'(rng.next()));
        axi_read(addr, data);
        if (data != 0)
          fail($sformatf("unmapped address %h reads %h", addr, data));
      end
      read_all_registers();

      // traffic to fill every counter, then reads of every entry field
      ctl.k_pool = 3;
      ctl.k_alloc = 70;
      ctl.k_burst = 40;
      ctl.k_retire = 50;
      ctl.k_drain_ready = 30;
      ctl.k_data_write = 50;
      ctl.k_flush = 30;
      ctl.k_error = 40;
      ctl.background = 1;
      ticks(200);
      ctl.k_flush = 0;
      ctl.k_error = 0;
      background_off();
      for (int i = 0; i < 24; i++) begin
        bit [6:0] index;
        case (i % 4)
          0: index = model.head[6:0];
          1: index = model.tail[6:0] - 7'd1;
          2: index = model.tail[6:0] + 7'd3;
          default: index = 7'(rng.next());
        endcase
        axi_write(REG_READ_INDEX, {25'b0, index} | (32'(rng.next()) & 32'hffffff80));
        for (int w = 0; w < 4; w++)
          axi_read(REG_ENTRY_DATA_LO + 12'(4 * w) + 12'(rng.below(4)), data);
      end
      // entry readout with traffic running
      ctl.background = 1;
      for (int i = 0; i < 30; i++) begin
        axi_post_write(REG_READ_INDEX, {25'b0, model.head[6:0] + 7'(rng.below(4))});
        for (int w = 0; w < 4; w++)
          axi_post_read(REG_ENTRY_DATA_LO + 12'(4 * w));
        axi_post_read(REG_POINTERS);
        axi_post_read(REG_COUNTER_BASE + 12'(4 * rng.below(COUNTERS)));
        axi_wait();
      end
      background_off();
      drain_all();
      ticks(8);
      read_all_registers();
      // A clear of a counter at 0 shows nothing, so every counter must have counted by now.
      for (int k = 0; k < COUNTERS; k++)
        if (model.counter[k] == 0)
          fail($sformatf("counter %0d is 0 before its clears", k));
      // counter clears by byte strobe
      for (int k = 0; k < COUNTERS; k++) begin
        axi_write(REG_COUNTER_BASE + 12'(4 * k), 32'(rng.next()), strobes[k]);
        axi_read(REG_COUNTER_BASE + 12'(4 * k), data);
      end
      // clearing every counter, with any data
      for (int k = 0; k < COUNTERS; k++)
        axi_write(REG_COUNTER_BASE + 12'(4 * k), 32'(rng.next()));
      read_all_registers();
      // write strobes on ERROR: no clear without byte 0
      put_data(0, model.tail[6:0] + 7'd9, rng.next());
      tick();
      ticks(4);
      axi_write(REG_ERROR, 32'hffffffff, 4'b1110);
      axi_read(REG_ERROR, data);
      axi_write(REG_ERROR, 32'hfffffffe);
      axi_read(REG_ERROR, data);
      axi_write(REG_ERROR, 32'h1, 4'b0001);
      axi_read(REG_ERROR, data);

      // counters and registers under random traffic with random AXI timing
      ctl.k_axi_ready = 40;
      ctl.k_axi_gap = 60;
      ctl.background = 1;
      for (int i = 0; i < 40; i++) begin
        axi_post_read(12'(4 * rng.below(8)));
        axi_post_read(REG_COUNTER_BASE + 12'(4 * rng.below(COUNTERS)));
        if (rng.chance(30))
          axi_post_write(REG_READ_INDEX, 32'(rng.next()));
        axi_wait();
      end
      background_off();
      drain_all();
      ticks(8);
      read_all_registers();
    endtask

    // Core reset alone in mid-traffic, in both phases of axi_clk_en.
    task test_reset_core();
      bit [31:0] data;
      ctl.k_pool = 3;
      ctl.k_alloc = 80;
      ctl.k_burst = 50;
      ctl.k_retire = 60;
      ctl.k_drain_ready = 50;
      ctl.k_data_write = 50;
      ctl.k_flush = 5;
      for (int i = 0; i < 10; i++) begin
        ctl.background = 1;
        ticks(60 + int'(rng.below(60)));
        if (i % 3 == 1)
          axi_write(REG_CONTROL, 1);
        if (i % 3 == 2)
          axi_write(REG_READ_INDEX, 32'(rng.next()));
        axi_post_read(REG_COUNTER_BASE + 12'(4 * rng.below(COUNTERS)));
        core_reset(4 + ((i >= 8) ? 2 : 0), i % 2);
        wait_ready();
        // first cycle after: the offered traffic is taken; AXI access at once
        axi_post_read(REG_POINTERS);
        axi_post_read(REG_CONTROL);
        axi_post_read(REG_COUNTER_BASE + 4 * CNT_LOADS);
        ticks(20);
        axi_wait();
        axi_write(REG_CONTROL, 0);
      end

      // reset with drain_ready low and the head away from 0
      background_off();
      ctl.k_drain_ready = 0;
      for (int i = 0; i < 2; i++) begin
        move_tail_to(8'h37 + 8'(i * 64));
        for (int k = 0; k < 4; k++) begin
          put_alloc(0, pool[0], 8'hff, rng.next(), 1);
          put_alloc(1, pool[1], 8'hff, rng.next(), 1);
          ctl.drive.retire = 2'(model.unretired() > 2 ? 2 : model.unretired());
          tick();
        end
        ticks(12);
        core_reset(4, i % 2);
        wait_ready();
        read_all_registers();
      end
      ctl.background = 1;
      ctl.k_drain_ready = 60;
      ticks(200);
      background_off();
      drain_all();
      read_all_registers();
    endtask

    // AXI reset alone and both resets together, with transfers in progress.
    task test_reset_axi();
      bit [31:0] data;
      ctl.k_pool = 3;
      ctl.k_alloc = 70;
      ctl.k_burst = 50;
      ctl.k_retire = 60;
      ctl.k_drain_ready = 50;
      ctl.k_data_write = 50;
      ctl.k_axi_ready = 70;
      ctl.k_axi_gap = 0;
      for (int i = 0; i < 12; i++) begin
        ctl.background = 1;
        ticks(30);
        axi_write(REG_CONTROL, 1);
        axi_write(REG_READ_INDEX, 32'(rng.next()));
        ticks(10);
        // a transfer in progress when the reset starts
        case (i % 4)
          0: axi_post_read(REG_ENTRY_DATA_LO + 12'(4 * rng.below(4)));
          1: axi_post_write(REG_CONTROL, 0);
          2: axi_post_read(REG_COUNTER_BASE);
          default: ;
        endcase
        ticks(2 * int'(rng.below(4)));
        axi_queue.delete();
        // loads keep going across the clear of the forwarding disable
        if (i % 3 == 2) begin
          both_resets(4);
          wait_ready();
        end else begin
          axi_reset(2);
        end
        // first AXI cycle after the reset
        axi_post_read(REG_CONTROL);
        axi_post_read(REG_READ_INDEX);
        axi_post_read(REG_POINTERS);
        axi_wait();
        ticks(20);
      end
      // the AXI reset at its minimum with no traffic, then a write and a read at once
      background_off();
      axi_reset(2);
      axi_post_write(REG_READ_INDEX, 32'h11);
      axi_post_read(REG_READ_INDEX);
      axi_wait();
      drain_all();
      read_all_registers();
    endtask

    // Core reset asserted in every cycle of AXI transfers, in both phases.
    task test_reset_transfer();
      bit [31:0] data;
      ctl.k_pool = 3;
      ctl.k_alloc = 70;
      ctl.k_burst = 50;
      ctl.k_retire = 60;
      ctl.k_drain_ready = 50;
      ctl.k_data_write = 50;
      ctl.k_axi_ready = 100;
      ctl.k_axi_gap = 0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          ctl.background = 1;
          ticks(12 + int'(rng.below(8)));
          axi_write(REG_READ_INDEX, {25'b0, model.head[6:0]});
          while (en_next != 0)
            tick();
          case (kind)
            0: axi_post_read(REG_ENTRY_DATA_LO + 12'(4 * (offset % 4)));
            1: axi_post_read(REG_ENTRY_STATUS);
            2: axi_post_read(REG_COUNTER_BASE + 4 * CNT_ALLOCATIONS);
            default: axi_post_write(offset % 2 ? REG_CONTROL : REG_COUNTER_BASE + 4 * CNT_LOADS, 32'(offset % 2));
          endcase
          ticks(offset);
          ctl.rst_n_next = 0;
          ticks(4 + (offset % 2));
          ctl.rst_n_next = 1;
          wait_ready();
          axi_wait();
          axi_post_read(REG_POINTERS);
          axi_wait();
        end
      end
      background_off();
      if (stat_slverr == 0)
        fail("no entry readout completed with SLVERR across a core reset");
      axi_write(REG_CONTROL, 0);
      drain_all();
      read_all_registers();
    endtask

    // Everything at random, with protocol errors, flushes, AXI traffic and resets.
    task test_random();
      ctl.k_pool = 4;
      ctl.k_alloc = 75;
      ctl.k_burst = 50;
      ctl.k_data_valid = 70;
      ctl.k_data_write = 60;
      ctl.k_retire = 60;
      ctl.k_flush = 15;
      ctl.k_error = 15;
      ctl.k_old_age = 30;
      ctl.k_axi_ready = 60;
      ctl.k_axi_gap = 50;
      ctl.background = 1;
      for (int i = 0; i < 20; i++) begin
        ctl.k_drain_ready = int'(rng.below(101));
        ctl.k_load = 50 + int'(rng.below(51));
        for (int k = 0; k < 4; k++) begin
          case (rng.below(6))
            0: axi_post_write(REG_CONTROL, 32'(rng.chance(30)));
            1: axi_post_write(REG_READ_INDEX, 32'(rng.next()));
            2: axi_post_read(REG_ENTRY_DATA_LO + 12'(4 * rng.below(4)));
            3: axi_post_read(12'(4 * rng.below(8)));
            4: axi_post_read(REG_COUNTER_BASE + 12'(4 * rng.below(COUNTERS)));
            default: axi_post_write(REG_ERROR, 1);
          endcase
        end
        ticks(90);
        if (i % 7 == 6) begin
          core_reset(4, rng.chance(50));
          wait_ready();
        end
        if (i % 5 == 4)
          new_pool();
      end
      axi_wait();
      ctl.k_error = 0;
      ctl.k_flush = 0;
      background_off();
      axi_write(REG_CONTROL, 0);
      drain_all();
      ticks(6);
      read_all_registers();
    endtask

    // Forwarding disable by load port, CONTROL bits 3:1.
    task test_port_disable();
      ctl.k_axi_gap = 0;
      ctl.k_axi_ready = 70;
      for (int ports = 1; ports < 8; ports++)
        port_bits_case(3'(ports));
      for (int p = 0; p < LOADS; p++)
        global_bit_case(p);
      for (int p = 0; p < LOADS; p++)
        control_edge_case(p);
      control_traffic_case();
      for (int p = 0; p < LOADS; p++)
        replay_case(p);
      axi_reset_case(4'b1110, 0);
      axi_reset_case(4'b1111, 1);
      axi_reset_case(4'b0010, 1);
      axi_reset_case(4'b0100, 0);
      axi_reset_case(4'b1000, 1);
      drain_all();
      ticks(6);
      read_all_registers();

      // checks by case
      foreach (case_counts[i]) begin
        $display("CHECKS %s: %0d results against the model, %0d of them on a disabled port, %0d directed",
                 case_counts[i].name, case_counts[i].results, case_counts[i].disabled, case_counts[i].directed);
        if (case_counts[i].disabled == 0 || case_counts[i].results == case_counts[i].disabled ||
            case_counts[i].directed == 0)
          fail($sformatf("case %s checked no load on a disabled port, none on an enabled one, or nothing directed",
                         case_counts[i].name));
      end
      if (case_counts.size() != 22)
        fail($sformatf("%0d cases ran, expected 22", case_counts.size()));
    endtask


    // Inputs of the cycle that starts, as the module drives them.
    function void begin_cycle();
      applied = ctl.drive;
      cur_en = en_next;
      cur_rst_n = ctl.rst_n_next;
      cur_aresetn = ctl.aresetn_next;
      cur_awvalid = m_awvalid;
      cur_awaddr = m_awaddr;
      cur_wvalid = m_wvalid;
      cur_wdata = m_wdata;
      cur_wstrb = m_wstrb;
      cur_bready = m_bready;
      cur_arvalid = m_arvalid;
      cur_araddr = m_araddr;
      cur_rready = m_rready;
    endfunction

    function new(string name, int unsigned run_seed, int error_limit, bit run_trace, real half_period);
      test_name = name;
      half_period_ns = half_period;
      seed = run_seed;
      max_errors = error_limit;
      trace = run_trace;
      rng = new(64'(seed) * 64'h9e3779b97f4a7c15 + 64'(test_name.len()));
      model = new();
      new_pool();
      for (int i = 0; i < 64; i++)
        seen_cycle[i] = -1;
      for (int p = 0; p < LOADS; p++) begin
        presented_first[p] = 0;
        presented_count[p] = 0;
      end
      ctl.drive = idle_drive();
      begin_cycle();
    endfunction

    task run();
      @(stepped);
      #(half_period_ns / 4.0);
      power_on();
      case (test_name)
        "workload":       test_workload();
        "bursts":         test_bursts();
        "forward":        test_forward();
        "wrap":           test_wrap();
        "drain":          test_drain();
        "flush":          test_flush();
        "collide":        test_collide();
        "axi":            test_axi();
        "reset_core":     test_reset_core();
        "reset_axi":      test_reset_axi();
        "reset_transfer": test_reset_transfer();
        "random":         test_random();
        "port_disable":   test_port_disable();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase
      ticks(8);

      $display("bench: %0d results, %0d with hits, %0d replays, %0d allocations, %0d drains, %0d flushes",
               stat_results, stat_hits, stat_replays, stat_allocations, stat_drains, stat_flushes);
      $display("bench: %0d protocol errors, %0d cycles at st_free 0, %0d core resets, %0d AXI resets, %0d SLVERR",
               stat_errors, stat_full_cycles, core_resets, axi_resets, stat_slverr);
      if (test_name == "workload")
        $display("FIGURE load_latency_max %0d", latency_max);
    endtask
  endclass

endpackage
