`timescale 1ns/1ps

package sq_ref_pkg;

  // SIZES
  localparam int QUEUE          = 128;
  localparam int LOADS          = 3;
  localparam int RESULT_LATENCY = 5;
  localparam int DRAIN_DELAY    = 3;
  localparam int HISTORY        = 64;
  localparam int COUNTERS       = 7;

  // COUNTER NUMBERS
  localparam int CNT_LOADS       = 0;
  localparam int CNT_FORWARDS    = 1;
  localparam int CNT_REPLAYS     = 2;
  localparam int CNT_ALLOCATIONS = 3;
  localparam int CNT_DRAINS      = 4;
  localparam int CNT_FLUSHES     = 5;
  localparam int CNT_ERRORS      = 6;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_CONTROL      = 12'h000;
  localparam bit [11:0] REG_POINTERS     = 12'h004;
  localparam bit [11:0] REG_ERROR        = 12'h008;
  localparam bit [11:0] REG_READ_INDEX   = 12'h00C;
  localparam bit [11:0] REG_ENTRY_DATA_LO = 12'h010;
  localparam bit [11:0] REG_ENTRY_DATA_HI = 12'h014;
  localparam bit [11:0] REG_ENTRY_ADDR_LO = 12'h018;
  localparam bit [11:0] REG_ENTRY_STATUS = 12'h01C;
  localparam bit [11:0] REG_COUNTER_BASE = 12'h040;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    bit [2:0]       ld_valid;
    bit [2:0][43:0] ld_addr;
    bit [2:0][7:0]  ld_mask;
    bit [2:0][7:0]  ld_age;
    bit [1:0]       st_valid;
    bit [1:0]       st_alloc;
    bit [1:0][6:0]  st_index;
    bit [1:0][40:0] st_addr;
    bit [1:0][7:0]  st_mask;
    bit [1:0][63:0] st_data;
    bit [1:0]       st_data_valid;
    bit [1:0]       retire;
    bit             flush;
    bit             drain_ready;
  } core_in_t;

  typedef struct packed {
    bit        valid;
    bit [7:0]  hit;
    bit [63:0] data;
    bit        replay;
  } result_t;

  typedef struct {
    bit        valid;
    bit        ready;
    bit [40:0] addr;
    bit [7:0]  mask;
    bit [63:0] data;
    bit        addr_known;  // written since the bench started
    bit        data_known;
    longint    eligible_at; // first cycle retired with data, -1 if not
  } entry_t;

  typedef struct {
    longint    cycle;
    bit [7:0]  head;
    bit [7:0]  commit;
    bit [7:0]  tail;
    bit [7:0]  search_head;
    bit [31:0] counter [COUNTERS];
    bit        error_flag;
    bit [3:0]  control;
    bit [6:0]  read_index;
    entry_t    read_entry;
  } snapshot_t;

  typedef struct {
    longint    visible_at;
    bit [40:0] addr;
    bit [7:0]  mask;
    bit [63:0] data;
  } l1_write_t;

  function automatic int unsigned distance(bit [7:0] from, bit [7:0] to);
    bit [7:0] d;
    d = to - from;
    return int'(d);
  endfunction

  function automatic bit index_in(bit [6:0] index, bit [7:0] from, bit [7:0] to);
    bit [6:0] offset;
    offset = index - from[6:0];
    return int'(offset) < distance(from, to);
  endfunction

  function automatic bit [63:0] l1_background(bit [40:0] addr);
    bit [63:0] x;
    x = {23'h5a5a5a, addr} ^ 64'h9e3779b97f4a7c15;
    x = x ^ (x >> 29);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic bit [63:0] merge_bytes(bit [63:0] base, bit [63:0] data, bit [7:0] mask);
    bit [63:0] r;
    r = base;
    for (int b = 0; b < 8; b++)
      if (mask[b])
        r[8*b +: 8] = data[8*b +: 8];
    return r;
  endfunction

  // RANDOM SOURCE
  class sq_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] r;
      if (n == 0)
        return 0;
      r = next();
      return int'(r[62:31] % n);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // REFERENCE MODEL
  class sq_ref_model;
    entry_t    entry [QUEUE];
    bit [7:0]  head;
    bit [7:0]  commit;
    bit [7:0]  tail;
    bit [7:0]  search_head;
    longint    release_at [$];
    bit [3:0]  control;         // bit 0 every port, bit p+1 port p
    bit [6:0]  read_index;
    bit [31:0] counter [COUNTERS];
    bit        error_flag;

    // expected results by cycle
    result_t   expected [8][LOADS];
    longint    expected_cycle [8][LOADS];
    bit        expected_disabled [8][LOADS];

    // L1 data cache behind the drain port, write latency DRAIN_DELAY
    bit [63:0] l1_data [bit [40:0]];
    bit [63:0] memory [bit [40:0]];
    l1_write_t l1_pending [$];

    snapshot_t history [HISTORY];

    // per-cycle outcome, read by the bench
    int        errors_in_cycle;
    int        kept_allocations;
    int        accepted_data_writes;
    int        model_faults;
    string     error_text;
    string     fault_text;

    function new();
      for (int i = 0; i < QUEUE; i++) begin
        entry[i].addr_known = 0;
        entry[i].data_known = 0;
      end
      for (int h = 0; h < HISTORY; h++)
        history[h].cycle = -1;
      model_faults = 0;
      reset_core();
      reset_axi();
    endfunction

    function void reset_core();
      for (int i = 0; i < QUEUE; i++) begin
        entry[i].valid = 0;
        entry[i].ready = 0;
        entry[i].eligible_at = -1;
      end
      head = 0;
      commit = 0;
      tail = 0;
      search_head = 0;
      release_at.delete();
      for (int k = 0; k < COUNTERS; k++)
        counter[k] = 0;
      error_flag = 0;
      for (int r = 0; r < 8; r++)
        for (int p = 0; p < LOADS; p++)
          expected_cycle[r][p] = -1;
    endfunction

    function void reset_axi();
      control = 0;
      read_index = 0;
    endfunction

    function bit port_disabled(int port);
      return control[0] || control[port + 1];
    endfunction

    function int unsigned st_free();
      return QUEUE - distance(search_head, tail);
    endfunction

    function int unsigned unretired();
      return distance(commit, tail);
    endfunction

    function bit head_eligible();
      return distance(head, commit) > 0 && entry[head[6:0]].ready;
    endfunction

    function bit is_retired(bit [6:0] index);
      return index_in(index, head, commit);
    endfunction

    function bit is_pending(bit [6:0] index);
      return index_in(index, head, tail);
    endfunction

    // L1 VIEW
    function bit [63:0] l1_read(bit [40:0] addr);
      if (l1_data.exists(addr))
        return l1_data[addr];
      return l1_background(addr);
    endfunction

    function bit [63:0] memory_read(bit [40:0] addr);
      if (memory.exists(addr))
        return memory[addr];
      return l1_background(addr);
    endfunction

    // Releases and L1 writes that take effect at the start of cycle c.
    function void start_cycle(longint c);
      errors_in_cycle = 0;
      kept_allocations = 0;
      accepted_data_writes = 0;
      while (release_at.size() > 0 && release_at[0] <= c) begin
        void'(release_at.pop_front());
        entry[search_head[6:0]].valid = 0;
        search_head = search_head + 1;
      end
      while (l1_pending.size() > 0 && l1_pending[0].visible_at <= c) begin
        l1_write_t w;
        w = l1_pending.pop_front();
        l1_data[w.addr] = merge_bytes(l1_read(w.addr), w.data, w.mask);
      end
    endfunction

    // LOAD SEARCH
    function result_t search(bit [40:0] addr, bit [7:0] mask, bit [7:0] age,
                             bit [1:0] bypass_kept, bit [1:0][7:0] bypass_pointer,
                             core_in_t in, bit disabled);
      result_t   r;
      bit [7:0]  open_bytes;
      bit [7:0]  pending_bytes;
      int unsigned span;
      r = '0;
      r.valid = 1;
      open_bytes = mask;
      pending_bytes = 0;
      span = distance(search_head, age);
      for (int unsigned k = 1; k <= span && open_bytes != 0; k++) begin
        bit [7:0]  p;
        bit        present;
        bit [40:0] e_addr;
        bit [7:0]  e_mask;
        bit [63:0] e_data;
        bit        e_ready;
        p = age - 8'(k);
        present = 0;
        if (bypass_kept[1] && p == bypass_pointer[1]) begin
          present = 1;
          e_addr = in.st_addr[1];
          e_mask = in.st_mask[1];
          e_data = in.st_data[1];
          e_ready = in.st_data_valid[1];
        end else if (bypass_kept[0] && p == bypass_pointer[0]) begin
          present = 1;
          e_addr = in.st_addr[0];
          e_mask = in.st_mask[0];
          e_data = in.st_data[0];
          e_ready = in.st_data_valid[0];
        end else if (entry[p[6:0]].valid) begin
          present = 1;
          e_addr = entry[p[6:0]].addr;
          e_mask = entry[p[6:0]].mask;
          e_data = entry[p[6:0]].data;
          e_ready = entry[p[6:0]].ready;
        end
        if (present && e_addr == addr) begin
          for (int b = 0; b < 8; b++) begin
            if (open_bytes[b] && e_mask[b]) begin
              open_bytes[b] = 0;
              if (e_ready && !disabled) begin
                r.hit[b] = 1;
                r.data[8*b +: 8] = e_data[8*b +: 8];
              end else begin
                pending_bytes[b] = 1;
              end
            end
          end
        end
      end
      if (pending_bytes != 0) begin
        r.replay = 1;
        r.hit = 0;
        r.data = 0;
      end
      return r;
    endfunction

    function void check_l1_merge(longint c, bit [40:0] addr, bit [7:0] mask, bit [7:0] age, result_t r);
      bit [63:0] merged;
      bit [63:0] newest;
      if (r.replay)
        return;
      // a load older than a drained store would see that store in the L1
      if (distance(search_head, age) < distance(search_head, head))
        return;
      merged = merge_bytes(l1_read(addr), r.data, r.hit);
      newest = memory_read(addr);
      for (int b = 0; b < 8; b++) begin
        if (mask[b] && !r.hit[b] && merged[8*b +: 8] != newest[8*b +: 8]) begin
          model_faults++;
          fault_text = $sformatf("cycle %0d: queue-over-L1 merge of %h byte %0d is %h, newest %h",
                                 c, addr, b, merged[8*b +: 8], newest[8*b +: 8]);
        end
      end
    endfunction

    // Whether the load behind the result of cycle c had its port disabled.
    function bit expected_on_disabled(longint c, int port);
      int slot;
      slot = int'(c % 8);
      return expected_cycle[slot][port] == c && expected_disabled[slot][port];
    endfunction

    function bit expected_result(longint c, int port, output result_t r);
      int slot;
      slot = int'(c % 8);
      r = '0;
      if (expected_cycle[slot][port] == c) begin
        r = expected[slot][port];
        return 1;
      end
      return 0;
    endfunction

    // Results leaving the ports in cycle c, counted once.
    function void count_results(longint c);
      result_t r;
      for (int p = 0; p < LOADS; p++) begin
        if (expected_result(c, p, r)) begin
          counter[CNT_LOADS]++;
          if (r.hit != 0)
            counter[CNT_FORWARDS]++;
          if (r.replay)
            counter[CNT_REPLAYS]++;
          expected_cycle[int'(c % 8)][p] = -1;
        end
      end
    endfunction

    function void protocol_error(int n, string why);
      error_text = why;
      errors_in_cycle += n;
      counter[CNT_ERRORS] += n;
      if (n > 0)
        error_flag = 1;
    endfunction

    // CORE CYCLE
    // Inputs of cycle c while sq_ready is 1; drain_handshake is the one seen at the port.
    function void core_cycle(longint c, core_in_t in, bit drain_handshake);
      bit [1:0]       kept;
      bit [1:0][7:0]  pointer;
      int unsigned    free;
      int unsigned    count;

      // same-cycle allocations seen by the loads
      free = st_free();
      kept = 0;
      pointer[0] = tail;
      pointer[1] = tail;
      if (!in.flush && in.st_valid[0] && in.st_alloc[0] && free > 0) begin
        kept[0] = 1;
        free--;
        pointer[1] = tail + 1;
      end
      if (!in.flush && in.st_valid[1] && in.st_alloc[1] && free > 0)
        kept[1] = 1;

      // loads
      for (int p = 0; p < LOADS; p++) begin
        if (in.ld_valid[p]) begin
          result_t r;
          int slot;
          r = search(in.ld_addr[p][43:3], in.ld_mask[p], in.ld_age[p], kept, pointer, in, port_disabled(p));
          check_l1_merge(c, in.ld_addr[p][43:3], in.ld_mask[p], in.ld_age[p], r);
          slot = int'((c + RESULT_LATENCY) % 8);
          expected[slot][p] = r;
          expected_cycle[slot][p] = c + RESULT_LATENCY;
          expected_disabled[slot][p] = port_disabled(p);
        end
      end

      // drain
      if (drain_handshake) begin
        l1_write_t w;
        w.visible_at = c + DRAIN_DELAY;
        w.addr = entry[head[6:0]].addr;
        w.mask = entry[head[6:0]].mask;
        w.data = entry[head[6:0]].data;
        l1_pending.push_back(w);
        memory[w.addr] = merge_bytes(memory_read(w.addr), w.data, w.mask);
        head = head + 1;
        release_at.push_back(c + DRAIN_DELAY);
        counter[CNT_DRAINS]++;
      end

      // retire
      count = in.retire;
      if (count > unretired()) begin
        protocol_error(1, "retire count beyond the unretired stores");
        count = unretired();
      end
      for (int unsigned k = 0; k < count; k++) begin
        if (!entry[commit[6:0]].ready)
          protocol_error(1, $sformatf("entry %h retired without data", commit));
        else
          entry[commit[6:0]].eligible_at = c + 1;
        commit = commit + 1;
      end

      // flush
      if (in.flush) begin
        for (bit [7:0] p = commit; p != tail; p++)
          entry[p[6:0]].valid = 0;
        tail = commit;
        counter[CNT_FLUSHES]++;
        return;
      end

      // store writes, st0 then st1
      for (int s = 0; s < 2; s++) begin
        if (!in.st_valid[s])
          continue;
        if (in.st_alloc[s]) begin
          if (st_free() > 0) begin
            entry_t e;
            e = entry[tail[6:0]];
            e.valid = 1;
            e.ready = in.st_data_valid[s];
            e.addr = in.st_addr[s];
            e.mask = in.st_mask[s];
            e.addr_known = 1;
            if (in.st_data_valid[s]) begin
              e.data = in.st_data[s];
              e.data_known = 1;
            end
            e.eligible_at = -1;
            entry[tail[6:0]] = e;
            tail = tail + 1;
            counter[CNT_ALLOCATIONS]++;
            kept_allocations++;
          end else begin
            protocol_error(1, $sformatf("allocation on st%0d with no free entry", s));
          end
        end else if (in.st_data_valid[s]) begin
          bit [6:0] index;
          index = in.st_index[s];
          if (is_pending(index) && !(is_retired(index) && entry[index].ready)) begin
            entry[index].data = in.st_data[s];
            entry[index].data_known = 1;
            entry[index].ready = 1;
            if (is_retired(index))
              entry[index].eligible_at = c + 1;
            accepted_data_writes++;
          end else begin
            protocol_error(1, $sformatf("data write on st%0d to entry %h, %s", s, index,
                                        is_pending(index) ? "retired with data" : "free"));
          end
        end
      end
    endfunction

    // AXI WRITE EFFECT at the edge that ends cycle c
    function void register_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [11:0] a;
      a = {addr[11:2], 2'b00};
      case (a)
        REG_CONTROL:
          if (strb[0])
            control = data[3:0];
        REG_ERROR:
          if (strb[0] && data[0])
            error_flag = errors_in_cycle > 0;
        REG_READ_INDEX:
          if (strb[0])
            read_index = data[6:0];
        default:
          if (a >= REG_COUNTER_BASE && a < REG_COUNTER_BASE + 4 * COUNTERS)
            for (int b = 0; b < 4; b++)
              if (strb[b])
                counter[(a - REG_COUNTER_BASE) >> 2][8*b +: 8] = 0;
      endcase
    endfunction

    function void take_snapshot(longint c);
      snapshot_t s;
      s.cycle = c;
      s.head = head;
      s.commit = commit;
      s.tail = tail;
      s.search_head = search_head;
      for (int k = 0; k < COUNTERS; k++)
        s.counter[k] = counter[k];
      s.error_flag = error_flag;
      s.control = control;
      s.read_index = read_index;
      s.read_entry = entry[read_index];
      history[int'(c % HISTORY)] = s;
    endfunction

    // Expected read data and the bits that are defined, from one snapshot.
    function void register_value(bit [11:0] addr, snapshot_t s,
                                 output bit [31:0] value, output bit [31:0] care);
      bit [11:0] a;
      entry_t e;
      a = {addr[11:2], 2'b00};
      e = s.read_entry;
      value = 0;
      care = 32'hffffffff;
      case (a)
        REG_CONTROL:    value = {28'b0, s.control};
        REG_POINTERS:   value = {s.search_head, s.tail, s.commit, s.head};
        REG_ERROR:      value = {31'b0, s.error_flag};
        REG_READ_INDEX: value = {25'b0, s.read_index};
        REG_ENTRY_DATA_LO: begin
          value = e.data[31:0];
          if (!e.data_known)
            care = 0;
        end
        REG_ENTRY_DATA_HI: begin
          value = e.data[63:32];
          if (!e.data_known)
            care = 0;
        end
        REG_ENTRY_ADDR_LO: begin
          value = e.addr[31:0];
          if (!e.addr_known)
            care = 0;
        end
        REG_ENTRY_STATUS: begin
          value = {6'b0, e.ready, e.valid, e.mask, 7'b0, e.addr[40:32]};
          if (!e.addr_known)
            care = care & ~32'h00ff01ff;
          if (!e.valid)
            care = care & ~32'h02000000;
        end
        default:
          if (a >= REG_COUNTER_BASE && a < REG_COUNTER_BASE + 4 * COUNTERS)
            value = s.counter[(a - REG_COUNTER_BASE) >> 2];
      endcase
    endfunction

    // Whether the bits in field held these values in some cycle of [from, to].
    function bit field_matches(bit [11:0] addr, bit [31:0] data, bit [31:0] field,
                               longint from, longint to, inout string reason);
      bit [31:0] value;
      bit [31:0] care;
      bit        seen;
      seen = 0;
      for (longint k = from; k <= to; k++) begin
        snapshot_t s;
        if (k < 0)
          continue;
        s = history[int'(k % HISTORY)];
        if (s.cycle != k)
          continue;
        seen = 1;
        register_value(addr, s, value, care);
        care = care & field;
        if ((data & care) == (value & care))
          return 1;
        reason = $sformatf("%s %h@%0d", reason, value & care, k);
      end
      if (!seen)
        reason = "no state recorded for the read window";
      return 0;
    endfunction

    // Whether a read returned what the register held in some cycle of [from, to].
    // The four pointers of POINTERS are checked one by one, and for their order.
    function bit read_matches(bit [11:0] addr, bit [31:0] data, longint from, longint to,
                              output string reason);
      reason = "";
      if ({addr[11:2], 2'b00} == REG_POINTERS) begin
        bit [7:0] h;
        bit [7:0] m;
        bit [7:0] t;
        bit [7:0] sh;
        for (int f = 0; f < 4; f++)
          if (!field_matches(addr, data, 32'hff << (8 * f), from, to, reason))
            return 0;
        {sh, t, m, h} = data;
        if (distance(sh, h) > distance(sh, m) || distance(sh, m) > distance(sh, t) ||
            distance(sh, t) > QUEUE) begin
          reason = "pointers out of order";
          return 0;
        end
        return 1;
      end
      return field_matches(addr, data, 32'hffffffff, from, to, reason);
    endfunction
  endclass

endpackage
