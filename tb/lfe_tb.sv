// Pune-LFE top-level testbench

// Clocks and outputs of the block, as the bench sees them
interface lfe_tb_if;
  logic clk;
  logic desc_ready;
  logic result_valid;
  logic [95:0] result_data;
  logic pclk;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;
endinterface

package lfe_bench_pkg;
  import lfe_model_pkg::*;

  localparam bit [9:0] VA = 10'h005;
  localparam bit [9:0] VB = 10'h2A7;
  localparam bit [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam bit [47:0] MULTICAST = 48'h0100_5E00_0001;

  // Expected outcome of one accepted frame
  class lfe_expect;
    desc_t desc;
    result_t allowed[$];
    longint edge_number;
    real accept_time;
  endclass

  class lfe_bench;
    virtual lfe_tb_if vif;

    // Inputs of the block, copied to its ports by the testbench module.
    // Some simulators do not pass a write through a virtual interface on to a latch-based clock gate, so the
    // bench never drives the ports through 
    logic rst_n;
    logic desc_valid;
    logic [239:0] desc_data;
    logic result_ready;
    logic presetn;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [15:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic scan_mode;
    logic scan_en;
    logic [7:0] scan_in;

    function new(virtual lfe_tb_if bus);
      vif = bus;
    endfunction

    // run settings
    string test_name;
    int seed;
    real period;
    real pperiod;
    real watchdog_us;
    lfe_model m;
    lfe_rng rng;
    int errors;
    bit started;

    // core link state
    longint edge_n;
    bit core_ready;
    longint release_edge;
    int reserved;
    int max_reserved;
    bit accepted_last;
    longint last_stall_edge;
    lfe_expect expect_q[$];
    desc_t tx_q[$];
    int tx_gap[$];
    bit presented;
    bit have_next;
    desc_t next_desc;
    int gap_left;
    longint accepted_n;
    longint taken_n;
    int ready_mode;
    int ready_percent;
    int ready_low;
    int ready_high;
    int ready_count;
    bit ready_phase;
    bit hold_pending;
    result_t held_data;
    bit first_seen;
    longint first_edge;
    int max_latency;
    int min_latency;
    longint latency_frames;
    bit record_results;
    longint result_edges[$];
    longint handle_n;

    // APB state
    bit apb_busy;
    real apb_t0;
    real apb_t1;
    int apb_wait;
    bit apb_aborted;

    // topology
    bit [19:0] pw_base;
    bit ctx_used[512];
    bit [9:0] ctx_vsi[512];
    bit ctx_pw[512];
    int vsi_ctx[int][$];

    // table size
    int cam_depth;

    // Reporting
    function void fail(string msg);
      errors++;
      $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, msg);
      $error("%s", msg);
    endfunction

    function void note(string msg);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, msg);
    endfunction

    // Stop a run that no longer moves
    task automatic watchdog();
      forever begin
        #(1000.0);
        if ($realtime > watchdog_us * 1000.0) begin
          fail($sformatf("watchdog after %0.1f us", watchdog_us));
          $finish;
        end
      end
    endtask

    // Core link: sample at the falling edge, act at the rising edge, drive 1 ns after it
    task automatic core_loop();
      bit s_rst;
      bit s_dvalid;
      bit s_dready;
      bit s_rvalid;
      bit s_rready;
      result_t s_rdata;
      bit take_desc;
      bit take_res;
      desc_t s_desc;
      edge_n = 0;
      forever begin
        @(negedge vif.clk);
        s_rst = rst_n;
        s_dvalid = desc_valid;
        s_dready = vif.desc_ready;
        s_rvalid = vif.result_valid;
        s_rready = result_ready;
        s_rdata = vif.result_data;
        s_desc = desc_data;
        take_desc = 0;
        take_res = 0;
        if (started) sample_core(s_rst, s_dvalid, s_dready, s_rvalid, s_rready, s_rdata, take_desc, take_res);

        @(posedge vif.clk);
        edge_n++;
        if (take_desc) accept(s_desc);
        accepted_last = take_desc;
        if (take_res) take_result(s_rdata);
        hold_pending = started && s_rst && s_rvalid === 1'b1 && !s_rready;
        held_data = s_rdata;
        if (!s_rready) last_stall_edge = edge_n;

        #(1.0);
        drive_core();
      end
    endtask

    function void sample_core(bit s_rst, bit s_dvalid, logic s_dready, logic s_rvalid, bit s_rready,
                              logic [95:0] s_rdata, output bit take_desc, output bit take_res);
      take_desc = 0;
      take_res = 0;
      if (!s_rst) begin
        if (s_dready !== 1'b0 || s_rvalid !== 1'b0) fail("desc_ready or result_valid is not low during the core reset");
        return;
      end
      if ($isunknown(s_dready) || $isunknown(s_rvalid)) begin
        fail("desc_ready or result_valid is unknown");
        return;
      end
      if (s_rvalid && $isunknown(s_rdata)) fail($sformatf("result_data has unknown bits: %h", s_rdata));

      // Check the hold rule of a stalled result
      if (hold_pending && (!s_rvalid || s_rdata !== held_data))
        fail($sformatf("result changed while stalled: %h became valid %0d %h", held_data, s_rvalid, s_rdata));

      // Check the ready rule of the descriptor link
      if (!core_ready && s_dready) begin
        core_ready = 1;
        note($sformatf("core ready %0d cycles after the reset release", edge_n - release_edge));
        if (edge_n - release_edge < 512) fail("desc_ready rose before 512 table words can have been cleared");
        if (edge_n - release_edge > 1000) fail("clearing took more than 1000 cycles");
      end
      if (core_ready) begin
        bit want;
        want = !accepted_last && reserved < 8;
        if (s_dready != want)
          fail($sformatf("desc_ready is %0d, expected %0d (accepted at the last edge %0d, %0d results reserved)",
                         s_dready, want, accepted_last, reserved));
      end
      take_desc = s_dvalid && s_dready;
      take_res = s_rvalid && s_rready;
      if (s_rvalid && !first_seen) begin
        first_seen = 1;
        first_edge = edge_n + 1;
      end
    endfunction

    function void accept(desc_t d);
      lfe_expect e;
      e = new();
      e.desc = d;
      e.edge_number = edge_n;
      e.accept_time = $realtime;
      m.predict(d, $realtime, e.allowed);
      m.learn_frame(d, $realtime);
      expect_q.push_back(e);
      if (record_accepts) accept_times.push_back($realtime);
      accepted_n++;
      reserved++;
      if (reserved > max_reserved) max_reserved = reserved;
      if (reserved > 8) fail("more than eight results reserved");
      presented = 0;
    endfunction

    function void take_result(result_t r);
      lfe_expect e;
      bit ok;
      int latency;
      taken_n++;
      reserved--;
      first_seen = 0;
      if (record_results) result_edges.push_back(edge_n);
      if (expect_q.size() == 0) begin
        fail($sformatf("result without a frame: %s", result_text(r)));
        return;
      end
      e = expect_q.pop_front();
      ok = 0;
      foreach (e.allowed[i]) if (e.allowed[i] == r) ok = 1;
      if (!ok) begin
        string text;
        text = $sformatf("result %s does not match; allowed:", result_text(r));
        foreach (e.allowed[i]) text = {text, " [", result_text(e.allowed[i]), "]"};
        fail(text);
      end
      m.count_result(r);
      if (capture) captured.push_back(r);

      // Measure the latency of frames that met no back-pressure
      latency = int'(first_edge - e.edge_number);
      if (last_stall_edge < e.edge_number - 32) begin
        latency_frames++;
        if (latency > max_latency) max_latency = latency;
        if (latency < min_latency) min_latency = latency;
        if (latency != 9) fail($sformatf("latency %0d cycles without back-pressure, the specification gives 9", latency));
      end
    endfunction

    function void drive_core();
      if (!presented && !have_next && tx_q.size() > 0) begin
        next_desc = tx_q.pop_front();
        gap_left = tx_gap.pop_front();
        have_next = 1;
      end
      if (!presented && have_next) begin
        if (gap_left > 0) gap_left--;
        else begin
          desc_data = next_desc;
          presented = 1;
          have_next = 0;
        end
      end
      desc_valid = presented;

      // Drive result_ready by mode: 0 high, 1 random, 2 low and high stretches, 3 low
      case (ready_mode)
        0: result_ready = 1;
        1: result_ready = rng.chance(ready_percent);
        2: begin
          ready_count++;
          if (ready_phase == 0 && ready_count >= ready_low) begin
            ready_phase = 1;
            ready_count = 0;
          end else if (ready_phase == 1 && ready_count >= ready_high) begin
            ready_phase = 0;
            ready_count = 0;
          end
          result_ready = ready_phase;
        end
        default: result_ready = 0;
      endcase
    endfunction

    // Forget the frames in flight at a core reset
    function void flush_core();
      expect_q.delete();
      reserved = 0;
      accepted_last = 0;
      core_ready = 0;
      hold_pending = 0;
      first_seen = 0;
    endfunction

    // Descriptor traffic
    function bit [47:0] next_handle();
      handle_n++;
      return {16'hF00D, handle_n[31:0]};
    endfunction

    function bit [63:0] noise();
      return rng.next64();
    endfunction

    // Build a frame that enters on a context
    function desc_t frame(int ctx, bit [47:0] da, bit [47:0] sa);
      if (ctx_pw[ctx]) return desc_pw(pw_base + 20'(ctx), rng.chance(50), da, sa, next_handle(), noise());
      return desc_ac(15'(ctx), da, sa, next_handle(), noise());
    endfunction

    function void send(desc_t d, int gap = 0);
      tx_q.push_back(d);
      tx_gap.push_back(gap);
    endfunction

    task automatic wait_sent();
      while (tx_q.size() > 0 || have_next || presented) @(posedge vif.clk);
    endtask

    task automatic wait_drain();
      wait_sent();
      while (expect_q.size() > 0) @(posedge vif.clk);
      repeat (2) @(posedge vif.clk);
    endtask

    task automatic cycles(int n);
      repeat (n) @(posedge vif.clk);
    endtask

    // APB master: drive 1 ns after the rising edge of pclk, sample at the falling edge

    // Check that apb_pready stays low while presetn is low
    task automatic apb_monitor();
      forever begin
        @(negedge vif.pclk);
        if (started && presetn === 1'b0 && vif.apb_pready !== 1'b0) fail("apb_pready is not low while presetn is low");
      end
    endtask

    task automatic apb(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err,
                       input bit at_once = 0);
      while (apb_busy) @(posedge vif.pclk);
      apb_busy = 1;
      if (!at_once) begin
        @(posedge vif.pclk);
        #(1.0);
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      apb_t0 = $realtime;
      apb_aborted = 0;
      apb_wait = 0;
      rdata = 0;
      err = 0;
      @(posedge vif.pclk);
      if (presetn !== 1'b1) apb_aborted = 1;
      else begin
        #(1.0);
        apb_penable = 1;
        forever begin
          @(negedge vif.pclk);
          if (presetn !== 1'b1) begin
            apb_aborted = 1;
            break;
          end
          if (vif.apb_pready === 1'b1) begin
            rdata = vif.apb_prdata;
            err = vif.apb_pslverr;
            if ($isunknown(vif.apb_pslverr) || (!write && !vif.apb_pslverr && $isunknown(vif.apb_prdata)))
              fail($sformatf("unknown APB response at %04h", addr));
            break;
          end
          apb_wait++;
          if (apb_wait > 4000) begin
            fail($sformatf("APB access to %04h never completes", addr));
            break;
          end
        end
      end
      if (!apb_aborted) begin
        @(posedge vif.pclk);
        apb_t1 = $realtime;
        #(1.0);
      end else begin
        apb_t1 = $realtime;
      end
      apb_psel = 0;
      apb_penable = 0;
      apb_busy = 0;
    endtask

    task automatic wr(bit [15:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit err;
      apb(1, addr, data, unused, err);
      if (err) fail($sformatf("write of %08h to %04h ends with apb_pslverr", data, addr));
      void'(m.reg_write(addr, data));
    endtask

    task automatic rd(bit [15:0] addr, output bit [31:0] data);
      bit err;
      apb(0, addr, 0, data, err);
      if (err) fail($sformatf("read of %04h ends with apb_pslverr", addr));
    endtask

    // Read a plain register and compare it with the model
    task automatic rd_check(bit [15:0] addr);
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] mask;
      rd(addr, data);
      if (!m.reg_expect(addr, value, mask)) fail($sformatf("no model value for %04h", addr));
      else if ((data & mask) != (value & mask))
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
    endtask

    task automatic expect_error(bit write, bit [15:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit err;
      apb(write, addr, data, rdata, err);
      if (!err) fail($sformatf("%s of %04h should end with apb_pslverr", write ? "write" : "read", addr));
    endtask

    // Write context words; frames accepted during the access may see either word
    task automatic set_ingress(int ctx, bit [31:0] word);
      bit [31:0] unused;
      bit err;
      m.set_ingress(ctx, word, $realtime, NEVER, $realtime);
      apb(1, A_INGRESS + 16'(ctx * 4), word, unused, err);
      m.close_pending(apb_t1);
      if (err) fail($sformatf("ingress write of context %0d ends with apb_pslverr", ctx));
    endtask

    task automatic set_egress(int ctx, bit [31:0] word);
      bit [31:0] unused;
      bit err;
      m.set_egress(ctx, word, $realtime, NEVER, $realtime);
      apb(1, A_EGRESS + 16'(ctx * 4), word, unused, err);
      m.close_pending(apb_t1);
      if (err) fail($sformatf("egress write of context %0d ends with apb_pslverr", ctx));
    endtask

    task automatic check_context(int ctx);
      bit [31:0] data;
      rd(A_INGRESS + 16'(ctx * 4), data);
      if (data != m.ingress[ctx]) fail($sformatf("ingress word %0d reads %08h, expected %08h", ctx, data, m.ingress[ctx]));
      rd(A_EGRESS + 16'(ctx * 4), data);
      if (data != m.egress[ctx]) fail($sformatf("egress word %0d reads %08h, expected %08h", ctx, data, m.egress[ctx]));
    endtask

    // Table commands
    task automatic set_hold(key_t k, bit valid, bit stat, bit [3:0] age, bit [8:0] dest);
      wr(A_HOLD_MAC_LO, k[31:0]);
      wr(A_HOLD_MAC_HI, {6'b0, k[57:48], k[47:32]});
      wr(A_HOLD_ENTRY, {valid, 6'b0, stat, 4'b0, age, 7'b0, dest});
    endtask

    function bit [31:0] cmd_word(int op, int way, int index);
      return {7'b0, 9'(index), 11'b0, 2'(way), 3'(op)};
    endfunction

    // Run a command that the model follows, and check its status
    task automatic command(int op, int way, int index, output bit [31:0] status);
      bit [31:0] unused;
      bit err;
      bit [31:0] word;
      word = cmd_word(op, way, index);
      void'(m.command(word, $realtime));
      apb(1, A_CMD, word, unused, err);
      m.close_pending(apb_t1);
      if (err) fail($sformatf("command %08h ends with apb_pslverr", word));
      rd(A_CMD_STATUS, status);
      if ((status & m.cmd_status_mask) != (m.cmd_status & m.cmd_status_mask))
        fail($sformatf("command %08h status %08h, expected %08h under mask %08h", word, status, m.cmd_status,
                       m.cmd_status_mask));
    endtask

    // Read back the holding registers
    task automatic read_hold(output key_t k, output bit [31:0] entry);
      bit [31:0] lo;
      bit [31:0] hi;
      rd(A_HOLD_ENTRY, entry);
      rd(A_HOLD_MAC_LO, lo);
      rd(A_HOLD_MAC_HI, hi);
      if (hi[31:26] != 0 || entry[30:25] != 0 || entry[23:20] != 0 || entry[15:9] != 0)
        fail($sformatf("unlisted holding bits read 1: %08h %08h", hi, entry));
      k = {hi[25:16], hi[15:0], lo};
    endtask

    // Read one way or CAM entry; loc 0..3 is a way of bucket b, 4 + i is CAM entry i
    task automatic read_entry(int loc, int b, output key_t k, output bit [31:0] entry);
      bit [31:0] unused;
      bit err;
      apb(1, A_CMD, loc < 4 ? cmd_word(OP_READ_WAY, loc, b) : cmd_word(OP_READ_CAM, 0, loc - 4), unused, err);
      if (err) fail($sformatf("read command of %s ends with apb_pslverr", loc_text(loc, b)));

      // Skip the key of an invalid entry, to keep long scans short
      rd(A_HOLD_ENTRY, entry);
      k = 0;
      if (entry[30:25] != 0 || entry[23:20] != 0 || entry[15:9] != 0)
        fail($sformatf("unlisted HOLD_ENTRY bits read 1: %08h", entry));
      if (entry[31]) begin
        bit [31:0] lo;
        bit [31:0] hi;
        rd(A_HOLD_MAC_LO, lo);
        rd(A_HOLD_MAC_HI, hi);
        if (hi[31:26] != 0) fail($sformatf("unlisted HOLD_MAC_HI bits read 1: %08h", hi));
        k = {hi[25:16], hi[15:0], lo};
        void'(m.reg_write(A_HOLD_MAC_LO, k[31:0]));
        void'(m.reg_write(A_HOLD_MAC_HI, {6'b0, k[57:48], k[47:32]}));
      end
      void'(m.reg_write(A_HOLD_ENTRY, entry));
    endtask

    // Compare one entry with the model; ages are compared only when check_age is set
    task automatic check_entry(int loc, int b, bit check_age);
      key_t k;
      bit [31:0] e;
      bit valid;
      bit stat;
      bit [3:0] age;
      bit [8:0] dest;
      key_t want;
      read_entry(loc, b, k, e);
      if (loc < 4) begin
        valid = m.ways[b][loc].valid;
        stat = m.ways[b][loc].stat;
        age = m.ways[b][loc].age;
        dest = m.ways[b][loc].dest;
        want = m.way_key(b, loc);
      end else begin
        valid = m.cam[loc - 4].valid;
        stat = m.cam[loc - 4].stat;
        age = m.cam[loc - 4].age;
        dest = m.cam[loc - 4].dest;
        want = m.cam[loc - 4].key;
      end
      if (e[31] != valid) begin
        fail($sformatf("entry %s valid %0d, expected %0d (key %015h)", loc_text(loc, b), e[31], valid, want));
        return;
      end
      if (!valid) return;
      if (k != want || e[24] != stat || e[8:0] != dest || (check_age && e[19:16] != age))
        fail($sformatf("entry %s holds key %015h dest %0d static %0d age %0d, expected %015h %0d %0d %0d",
                       loc_text(loc, b), k, e[8:0], e[24], e[19:16], want, dest, stat, age));
      if (loc < 4) m.ways[b][loc].age = e[19:16];
      else m.cam[loc - 4].age = e[19:16];
    endtask

    // Compare the entry word of a way or CAM entry whose key the model knows
    task automatic check_entry_word(int loc, int b);
      bit [31:0] unused;
      bit [31:0] e;
      bit [31:0] want;
      key_t k;
      bit err;
      apb(1, A_CMD, loc < 4 ? cmd_word(OP_READ_WAY, loc, b) : cmd_word(OP_READ_CAM, 0, loc - 4), unused, err);
      if (err) fail($sformatf("read command of %s ends with apb_pslverr", loc_text(loc, b)));
      rd(A_HOLD_ENTRY, e);
      if (loc < 4) begin
        k = m.way_key(b, loc);
        want = {m.ways[b][loc].valid, 6'b0, m.ways[b][loc].stat, 4'b0, m.ways[b][loc].age, 7'b0, m.ways[b][loc].dest};
      end else begin
        k = m.cam[loc - 4].key;
        want = {m.cam[loc - 4].valid, 6'b0, m.cam[loc - 4].stat, 4'b0, m.cam[loc - 4].age, 7'b0, m.cam[loc - 4].dest};
      end
      if (!want[31]) want = 0;
      if ((want[31] && e != want) || e[31] != want[31])
        fail($sformatf("entry %s reads %08h, expected %08h", loc_text(loc, b), e, want));
      m.set_hold(k, e[31], e[24], e[19:16], e[8:0]);
    endtask

    function string loc_text(int loc, int b);
      if (loc < 4) return $sformatf("bucket %0d way %0d", b, loc);
      return $sformatf("CAM %0d", loc - 4);
    endfunction

    // Read back an entry and take it into the model as it is
    task automatic resync_entry(int loc, int b);
      key_t k;
      bit [31:0] e;
      read_entry(loc, b, k, e);
      if (loc < 4) begin
        if (e[31] && bucket_of(k) != b[8:0]) fail($sformatf("key %015h read from bucket %0d hashes elsewhere", k, b));
        m.resync_way(b, loc, e[31], e[24], e[19:16], e[8:0], k[57:9], $realtime);
      end else begin
        m.resync_cam(loc - 4, e[31], e[24], e[19:16], e[8:0], k, $realtime);
      end
    endtask

    task automatic check_bucket(int b, bit check_age);
      for (int w = 0; w < WAYS; w++) check_entry(w, b, check_age);
    endtask

    task automatic check_cam(bit check_age);
      for (int i = 0; i < cam_depth; i++) check_entry(4 + i, 0, check_age);
    endtask

    // Insert or delete a key, followed by the model
    task automatic insert_key(key_t k, bit stat, bit [8:0] dest, output bit [31:0] status);
      set_hold(k, 1, stat, 0, dest);
      m.set_hold(k, 1, stat, 0, dest);
      command(OP_INSERT, 0, 0, status);
    endtask

    task automatic delete_key(key_t k, output bit [31:0] status);
      set_hold(k, 0, 0, 0, 0);
      command(OP_DELETE, 0, 0, status);
    endtask

    // Write one way or CAM entry by command, followed by the model
    task automatic write_way(key_t k, int way, int b, bit stat, bit [3:0] age, bit [8:0] dest, bit valid = 1);
      bit [31:0] status;
      set_hold(k, valid, stat, age, dest);
      m.set_hold(k, valid, stat, age, dest);
      command(OP_WRITE_WAY, way, b, status);
    endtask

    task automatic write_cam(key_t k, int index, bit stat, bit [3:0] age, bit [8:0] dest, bit valid = 1);
      bit [31:0] status;
      set_hold(k, valid, stat, age, dest);
      m.set_hold(k, valid, stat, age, dest);
      command(OP_WRITE_CAM, 0, index, status);
    endtask

    // Counters and status
    function string counter_name(int i);
      case (i)
        C_RESULTS: return "results";
        C_UNICAST: return "unicast";
        C_FLOOD: return "flood";
        C_LEARNED: return "learned";
        C_MOVES: return "moves";
        C_LEARN_DROPS: return "learn drops";
        C_DUPLICATES: return "duplicates";
        C_MULTI_HITS: return "multiple hits";
        C_AGED: return "aged";
        default: return $sformatf("drops reason %0d", i - C_DROP + 1);
      endcase
    endfunction

    task automatic read_counter(int i, output longint unsigned v);
      bit [31:0] data;
      rd(A_COUNTERS + 16'(4 * i), data);
      v = data;
    endtask

    task automatic read_counters(output longint unsigned c[COUNTERS]);
      for (int i = 0; i < COUNTERS; i++) read_counter(i, c[i]);
    endtask

    // Compare every counter with the model's range; call when no frame is in flight
    task automatic check_counters(string where);
      longint unsigned c[COUNTERS];
      string text;
      read_counters(c);
      text = "";
      for (int i = 0; i < COUNTERS; i++) begin
        if (c[i] < m.lo[i] || c[i] > m.hi[i])
          fail($sformatf("%s: counter %s is %0d, expected %0d to %0d", where, counter_name(i), c[i], m.lo[i], m.hi[i]));
        if (c[i] != 0) text = {text, $sformatf(" %s %0d", counter_name(i), c[i])};
      end
      note({"counters", text});
    endtask

    // Take the seen value of a counter whose range was wide
    task automatic settle_counter(int i);
      longint unsigned v;
      read_counter(i, v);
      if (v < m.lo[i] || v > m.hi[i]) fail($sformatf("counter %s is %0d, expected %0d to %0d", counter_name(i), v, m.lo[i], m.hi[i]));
      m.lo[i] = v;
      m.hi[i] = v;
    endtask

    task automatic settle_counters();
      settle_counter(C_LEARNED);
      settle_counter(C_MOVES);
      settle_counter(C_LEARN_DROPS);
      settle_counter(C_DUPLICATES);
      settle_counter(C_MULTI_HITS);
      settle_counter(C_AGED);
    endtask

    // Wait for every result, then for the learn engine to empty its queue
    task automatic wait_idle();
      bit [31:0] s;
      int polls;
      wait_drain();
      cycles(8);
      polls = 0;
      forever begin
        rd(A_STATUS, s);
        if (s[0]) break;
        polls++;
        if (polls > 200) begin
          fail("STATUS.IDLE never rises");
          break;
        end
      end
    endtask

    // Resets
    task automatic wait_core_ready();
      while (!core_ready) @(posedge vif.clk);
    endtask

    // Power-on reset of both domains
    task automatic bring_up();
      bit [31:0] data;
      rst_n = 0;
      presetn = 0;
      desc_valid = 0;
      desc_data = 0;
      result_ready = 0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = 0;
      apb_pwdata = 0;
      scan_mode = 0;
      scan_en = 0;
      scan_in = 0;
      repeat (4) @(posedge vif.pclk);
      cycles(4);
      started = 1;
      @(posedge vif.pclk);
      #(1.0);
      presetn = 1;
      @(posedge vif.clk);
      #(1.0);
      rst_n = 1;
      release_edge = edge_n;
      wait_core_ready();
      rd(A_PARAM, data);
      cam_depth = int'(data[7:0]);
      note($sformatf("CAM_DEPTH %0d", cam_depth));
      if (data[31:8] != 0) fail($sformatf("PARAM reads %08h", data));
      if (cam_depth < 32 || cam_depth > 96) fail($sformatf("CAM_DEPTH %0d is outside 32 to 96", cam_depth));
      m.reset(cam_depth);
      rd_check(A_ID);
    endtask

    // Topology
    function bit [31:0] default_egress(int ctx, bit [1:0] group);
      return egress_word(20'h40000 + 20'(ctx * 613), 5'(ctx * 3), 5'(ctx * 7 + 1), group);
    endfunction

    // Configure a context with its ingress and egress words
    task automatic add_context(int ctx, bit [9:0] vsi, bit pw, bit [1:0] group, bit cw);
      ctx_used[ctx] = 1;
      ctx_vsi[ctx] = vsi;
      ctx_pw[ctx] = pw;
      vsi_ctx[int'(vsi)].push_back(ctx);
      set_ingress(ctx, ingress_word(1, pw, cw, group, vsi, 17'(rng.next())));
      set_egress(ctx, default_egress(ctx, pw ? group : 2'd0));
    endtask

    task automatic set_pw_base(bit [19:0] base);
      pw_base = base;
      wr(A_PW_BASE, {12'b0, base});
    endtask

    // A station address: unicast, locally administered
    function bit [47:0] station_mac(int n);
      bit [47:0] mac;
      mac = {8'h02, 8'(n >> 24), 32'(n * 32'h9E37_79B1)};
      mac[23:0] = 24'(n);
      return mac;
    endfunction

    function bit [47:0] random_mac();
      bit [47:0] mac;
      mac = rng.next64();
      mac[40] = 0;
      return mac;
    endfunction

    // Register checks
    task automatic register_checks();
      bit [15:0] plain[$];
      bit [15:0] bad[$];
      note("register reset values, masks and errors");
      plain = '{A_ID, A_CTRL, A_PW_BASE, A_SWEEP_STEP, A_AGE_MAX, A_PARAM, A_HOLD_MAC_LO, A_HOLD_MAC_HI, A_HOLD_ENTRY,
                A_CMD, A_CMD_STATUS};
      foreach (plain[i]) rd_check(plain[i]);
      check_counters("after reset");

      // Write ones to every writable field and read back
      wr(A_CTRL, 32'hFFFF_FFFC);
      wr(A_PW_BASE, 32'hFFFF_FFFF);
      wr(A_SWEEP_STEP, 32'hFFFF_0000);
      wr(A_AGE_MAX, 32'hFFFF_FFF5);
      wr(A_HOLD_MAC_LO, 32'hA5A5_5A5A);
      wr(A_HOLD_MAC_HI, 32'hFFFF_FFFF);
      wr(A_HOLD_ENTRY, 32'hFFFF_FFFF);
      foreach (plain[i]) rd_check(plain[i]);

      // Writes to read-only registers are ignored without error
      wr(A_ID, 32'h0);
      wr(A_PARAM, 32'h0);
      wr(A_STATUS, 32'h0);
      wr(A_CMD_STATUS, 32'hFFFF_FFFF);
      wr(A_COUNTERS, 32'h1234);
      wr(A_COUNTERS + 16'h3C, 32'h1234);
      foreach (plain[i]) rd_check(plain[i]);
      check_counters("after writes to read-only registers");

      // Unaligned or unlisted addresses end with apb_pslverr and have no effect
      bad = '{16'h0006, 16'h0001, 16'h001C, 16'h0060, 16'h00FC, 16'h0114, 16'h0200, 16'h0FFC, 16'h1800, 16'h1002,
              16'h1FFC, 16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
      foreach (bad[i]) begin
        expect_error(0, bad[i], 0);
        expect_error(1, bad[i], 32'hFFFF_FFFF);
      end
      expect_error(1, A_CTRL + 16'h1, 32'h0);
      expect_error(1, A_CMD, cmd_word(0, 0, 0));
      expect_error(1, A_CMD, cmd_word(7, 3, 5));
      foreach (plain[i]) if (plain[i] != A_CMD) rd_check(plain[i]);

      // Restore the reset values
      wr(A_CTRL, 32'h1);
      wr(A_PW_BASE, 32'h0);
      wr(A_SWEEP_STEP, 32'hFFFF);
      wr(A_AGE_MAX, 32'hF);
      wr(A_HOLD_MAC_LO, 0);
      wr(A_HOLD_MAC_HI, 0);
      wr(A_HOLD_ENTRY, 0);
      pw_base = 0;
    endtask

    // Sweep timing
    // SWEEP_STEP values below 3 act as 3
    function real pass_ns(int step);
      int effective;
      effective = (step < 3) ? 3 : step;
      return real'((512 + cam_depth) * (effective + 1)) * period;
    endfunction

    // Let the sweep run for a time, with learning followed only for refreshes; ages become unknown
    task automatic run_sweep(int step, int age_max, real duration_ns);
      wr(A_SWEEP_STEP, step);
      wr(A_AGE_MAX, age_max);
      wr(A_CTRL, 32'h3);
      #(duration_ns);
      wr(A_CTRL, 32'h1);
    endtask

    // Tests

    // Common topology and helpers of the tests

    bit capture;
    result_t captured[$];

    // Two VSIs of attachment circuits, mesh pseudowires (group 1), a spoke and a group-2 pseudowire
    task automatic std_topology();
      add_context(1, VA, 0, 0, 0);
      add_context(2, VA, 0, 0, 0);
      add_context(3, VA, 0, 0, 0);
      add_context(4, VA, 0, 0, 0);
      add_context(200, VA, 1, 1, 0);
      add_context(201, VA, 1, 1, 0);
      add_context(202, VA, 1, 0, 0);
      add_context(203, VA, 1, 2, 1);
      add_context(5, VB, 0, 0, 0);
      add_context(6, VB, 0, 0, 0);
      add_context(300, VB, 1, 1, 0);
      add_context(301, VB, 1, 1, 1);
    endtask

    function key_t skey(int ctx, bit [47:0] mac);
      return make_key(ctx_vsi[ctx], mac);
    endfunction

    // A unicast key of VSI A in a chosen bucket
    function key_t bucket_key(int b, int n, bit [9:0] vsi = VA);
      return key_in_bucket(vsi, {7'h11, 32'(n * 32'h0001_0DB7 + 32'h00C0_FFEE)}, b[8:0]);
    endfunction

    // Read back every entry that the model holds, compare, and take the seen ages
    task automatic check_model_entries(int age_low, int age_high);
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (m.ways[b][w].valid) begin
            check_entry(w, b, 0);
            if (!m.ways[b][w].stat && (m.ways[b][w].age < age_low || m.ways[b][w].age > age_high))
              fail($sformatf("bucket %0d way %0d age %0d, expected %0d to %0d", b, w, m.ways[b][w].age, age_low,
                             age_high));
          end
      for (int i = 0; i < cam_depth; i++)
        if (m.cam[i].valid) begin
          check_entry(4 + i, 0, 0);
          if (!m.cam[i].stat && (m.cam[i].age < age_low || m.cam[i].age > age_high))
            fail($sformatf("CAM %0d age %0d, expected %0d to %0d", i, m.cam[i].age, age_low, age_high));
        end
    endtask

    // Remove every non-static entry from the model, at some time between from and to
    function int model_sweep_all(real from, real to);
      int n;
      n = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (m.ways[b][w].valid && !m.ways[b][w].stat) begin
            m.ways[b][w].valid = 0;
            m.ways[b][w].known = 0;
            m.touch(m.way_key(b, w), from, to, $realtime);
            n++;
          end
      for (int i = 0; i < cam_depth; i++)
        if (m.cam[i].valid && !m.cam[i].stat) begin
          m.cam[i].valid = 0;
          m.cam[i].known = 0;
          m.touch(m.cam[i].key, from, to, $realtime);
          n++;
        end
      m.count(C_AGED, n, n);
      return n;
    endfunction

    // Refresh every non-static entry from its own context, so that every age is 0
    task automatic refresh_all();
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (m.ways[b][w].valid && !m.ways[b][w].stat) refresh_key(m.way_key(b, w), m.ways[b][w].dest);
      for (int i = 0; i < cam_depth; i++)
        if (m.cam[i].valid && !m.cam[i].stat) refresh_key(m.cam[i].key, m.cam[i].dest);
      wait_idle();
    endtask

    function void refresh_key(key_t k, bit [8:0] dest);
      if (!ctx_used[dest] || ctx_vsi[dest] != k[57:48]) fail($sformatf("no context to refresh key %015h from", k));
      else send(frame(int'(dest), BROADCAST, k[47:0]));
    endfunction

    // Run one full sweep pass that removes every non-static entry
    task automatic sweep_clean();
      real slack;
      int n;
      slack = 200.0 * period;
      refresh_all();
      wr(A_SWEEP_STEP, 1);
      wr(A_AGE_MAX, 1);
      wr(A_CTRL, 32'h3);
      n = model_sweep_all(apb_t0, apb_t1 + pass_ns(1) + slack);
      #(pass_ns(1) + slack);
      wr(A_CTRL, 32'h1);
      wait_idle();
      note($sformatf("sweep removed %0d entries", n));
    endtask

    // Count the copies of a key in its bucket and the CAM, as read back
    task automatic count_copies(key_t k, output int copies, output bit [31:0] last_entry);
      key_t rk;
      bit [31:0] e;
      copies = 0;
      last_entry = 0;
      for (int w = 0; w < WAYS; w++) begin
        read_entry(w, int'(bucket_of(k)), rk, e);
        if (e[31] && rk == k) begin
          copies++;
          last_entry = e;
        end
      end
      for (int i = 0; i < cam_depth; i++) begin
        read_entry(4 + i, 0, rk, e);
        if (e[31] && rk == k) begin
          copies++;
          last_entry = e;
        end
      end
    endtask

    task automatic resync_bucket(int b);
      for (int w = 0; w < WAYS; w++) resync_entry(w, b);
    endtask

    task automatic resync_cam();
      for (int i = 0; i < cam_depth; i++) resync_entry(4 + i, 0);
    endtask

    // Record an expected view change of a key that the model table does not follow
    function void force_view(key_t k, bit hit, bit [8:0] dest, real from, real to);
      if (!m.key_hist.exists(k)) m.key_hist[k] = new(m.view_of(k));
      m.key_hist[k].change(hit ? {54'b0, 1'b1, dest} : 64'b0, from, to, $realtime);
    endfunction

    // workload: sustained full-rate traffic with learning, throughput and latency
    task automatic test_workload();
      int n_frames;
      int n_stations;
      bit [47:0] st_mac[$];
      int st_ctx[$];
      int st_last[$];
      int vsi_of[$];
      int vsi_list[$];
      int sent;
      int moves;
      int next_note;
      longint first_edge_w;
      longint last_edge_w;
      real mpps;
      n_frames = 12000;
      n_stations = 1000;
      watchdog_us = 2000;
      note("topology of four VSIs, 44 contexts");
      set_pw_base(20'h12340);
      for (int v = 0; v < 4; v++) begin
        bit [9:0] vsi;
        vsi = 10'h010 + 10'(v * 85);
        vsi_list.push_back(int'(vsi));
        for (int a = 1; a <= 6; a++) add_context(16 * v + a, vsi, 0, 0, 0);
        for (int p = 0; p < 4; p++) add_context(100 + 16 * v + p, vsi, 1, 1, v[0]);
        add_context(100 + 16 * v + 4, vsi, 1, 0, 0);
      end
      wr(A_SWEEP_STEP, 255);
      wr(A_AGE_MAX, 15);
      wr(A_CTRL, 32'h3);
      for (int s = 0; s < n_stations; s++) begin
        int v;
        int list[$];
        v = rng.below(4);
        list = vsi_ctx[vsi_list[v]];
        st_mac.push_back(station_mac(s + 5000));
        st_ctx.push_back(list[rng.below(list.size())]);
        st_last.push_back(-1000);
        vsi_of.push_back(v);
      end

      // Feed descriptors at full rate
      note($sformatf("%0d frames from %0d stations at full rate", n_frames, n_stations));
      ready_mode = 0;
      record_results = 1;
      sent = 0;
      moves = 0;
      next_note = 2000;
      while (sent < n_frames) begin
        while (tx_q.size() < 32 && sent < n_frames) begin
          int s;
          int d;
          int pick;
          bit [47:0] da;
          s = rng.below(n_stations);
          if (rng.chance(1) && sent - st_last[s] > 200) begin
            int list[$];
            list = vsi_ctx[vsi_list[vsi_of[s]]];
            st_ctx[s] = list[rng.below(list.size())];
            moves++;
          end
          st_last[s] = sent;
          pick = rng.below(100);
          if (pick < 80) begin
            d = rng.below(n_stations);
            while (vsi_of[d] != vsi_of[s]) d = rng.below(n_stations);
            da = st_mac[d];
          end else if (pick < 88) da = BROADCAST;
          else if (pick < 92) da = MULTICAST;
          else da = random_mac();
          send(frame(st_ctx[s], da, st_mac[s]));
          sent++;
        end
        @(posedge vif.clk);
        if (sent >= next_note) begin
          note($sformatf("%0d frames queued", sent));
          next_note += 2000;
        end
      end
      wait_drain();
      record_results = 0;

      // Take the steady-state window after the first thousand results
      first_edge_w = result_edges[1000];
      last_edge_w = result_edges[result_edges.size() - 1];
      mpps = real'(result_edges.size() - 1 - 1000) / (real'(last_edge_w - first_edge_w) * period / 1000.0);
      note($sformatf("%0d station moves, %0d frames without back-pressure, latency %0d to %0d cycles", moves,
                     latency_frames, min_latency, max_latency));
      $display("FIGURE throughput_mpps %0.4f", mpps);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (mpps < 39.06) fail($sformatf("throughput %0.4f Mpps is below 39.06", mpps));
      if (max_latency > 9) fail($sformatf("latency %0d cycles is above 9", max_latency));
      wr(A_CTRL, 32'h1);
      wait_idle();
      check_counters("after the workload");
    endtask

    // learning: learn, move, refresh, aging and counters
    task automatic test_learning();
      bit [47:0] s;
      bit [47:0] u;
      bit [47:0] v;
      bit [47:0] w;
      bit [47:0] a;
      bit [47:0] r;
      bit [47:0] st;
      bit [31:0] status;
      longint unsigned cnt_a[COUNTERS];
      longint unsigned cnt_b[COUNTERS];
      real p;
      real slack;
      real t_end;
      int removed;
      watchdog_us = 1500;
      set_pw_base(20'h00400);
      wr(A_CTRL, 32'h1);
      std_topology();

      // Each step waits for STATUS.IDLE before its checks, so no checked frame meets a learn request

      // Learn a station, then forward to it
      note("learn");
      s = station_mac(1);
      send(frame(1, station_mac(900), s));
      wait_idle();
      check_entry(m.find_key(skey(1, s)), int'(bucket_of(skey(1, s))), 1);
      send(frame(2, s, station_mac(2)));
      send(frame(200, s, station_mac(3)));
      wait_idle();
      check_counters("after learning");

      // Move the station, to another circuit and to a pseudowire
      note("move");
      send(frame(3, station_mac(901), s));
      wait_idle();
      send(frame(2, s, station_mac(2)));
      check_entry(m.find_key(skey(1, s)), int'(bucket_of(skey(1, s))), 1);
      send(frame(200, station_mac(901), s));
      wait_idle();
      send(frame(2, s, station_mac(2)));
      send(frame(201, s, station_mac(4)));
      wait_idle();
      check_entry(m.find_key(skey(1, s)), int'(bucket_of(skey(1, s))), 1);
      check_counters("after moves");

      // Raise the ages with one sweep pass, then refresh
      note("refresh");
      run_sweep(7, 15, pass_ns(7) + 300.0 * period);
      wait_idle();
      check_model_entries(1, 2);
      send(frame(200, station_mac(902), s));
      wait_idle();
      check_entry(m.find_key(skey(1, s)), int'(bucket_of(skey(1, s))), 1);
      check_counters("after the refresh");

      // Nothing is learned while CTRL.LEARN is 0
      note("learning off");
      wr(A_CTRL, 32'h0);
      u = station_mac(10);
      send(frame(2, station_mac(903), u));
      wait_idle();
      wr(A_CTRL, 32'h1);
      send(frame(3, u, station_mac(11)));
      wait_idle();
      check_counters("with learning off");

      // A burst of one new station gives one learn and duplicates, never learn drops
      note("duplicates");
      v = station_mac(12);
      for (int i = 0; i < 4; i++) send(frame(1, BROADCAST, v));
      wait_idle();
      check_counters("after a burst of one station");
      settle_counters();
      read_counters(cnt_a);
      w = station_mac(13);
      send(frame(1, BROADCAST, w));
      send(frame(2, BROADCAST, w));
      wait_idle();
      read_counters(cnt_b);
      if (cnt_b[C_MOVES] + cnt_b[C_DUPLICATES] != cnt_a[C_MOVES] + cnt_a[C_DUPLICATES] + 1)
        fail("a new station seen on two circuits back to back gives neither one move nor one duplicate");
      send(frame(3, w, station_mac(14)));
      wait_idle();
      check_counters("after a station on two circuits");
      settle_counters();

      // Age out every non-static entry but one that frames keep refreshing
      note("aging");
      a = station_mac(20);
      r = station_mac(21);
      st = station_mac(22);
      send(frame(4, BROADCAST, a));
      send(frame(1, BROADCAST, r));
      wait_idle();
      insert_key(skey(1, st), 1, 9'd3, status);

      // Refresh every other entry so that all ages start at 0
      refresh_all();
      check_model_entries(0, 0);
      p = pass_ns(7);
      slack = 300.0 * period;
      wr(A_AGE_MAX, 2);
      wr(A_CTRL, 32'h3);
      removed = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int i = 0; i < WAYS; i++)
          if (m.ways[b][i].valid && !m.ways[b][i].stat && m.way_key(b, i) != skey(1, r)) begin
            m.ways[b][i].valid = 0;
            m.ways[b][i].known = 0;
            m.touch(m.way_key(b, i), apb_t0 + p - slack, apb_t1 + 2.0 * p + slack, $realtime);
            removed++;
          end
      m.count(C_AGED, removed, removed);
      note($sformatf("%0d entries age out between %0.1f and %0.1f us", removed, (apb_t0 + p - slack) / 1000.0,
                     (apb_t1 + 2.0 * p + slack) / 1000.0));
      t_end = apb_t1 + 2.0 * p + 2.0 * slack;
      while ($realtime < t_end) begin
        send(frame(1, a, r));
        send(frame(1, st, r));
        send(frame(2, r, skey(1, st)[47:0]));
        send(frame(1, s, r), 20);
        #(p / 6.0);
      end
      wait_drain();
      wr(A_CTRL, 32'h1);
      wait_idle();
      send(frame(2, a, station_mac(31)));
      send(frame(2, r, station_mac(31)));
      send(frame(2, st, station_mac(31)));
      send(frame(2, s, station_mac(31)));
      wait_idle();
      check_counters("after aging");
      refresh_ages(77);
      static_entries();
    endtask

    // Write entries of every age into the four ways of a bucket and into CAM entries, then refresh each one by a
    // frame from its destination context. Every age must read back as 0, and age 0 must send no request.
    task automatic refresh_ages(int b);
      key_t wk[WAYS];
      key_t ck[$];
      int cam_at[$];
      note($sformatf("refresh of every age in bucket %0d and in the CAM", b));
      wr(A_AGE_MAX, 32'hF);
      cam_at = '{0, 1, 4, 63, cam_depth - 1};
      for (int w = 0; w < WAYS; w++) wk[w] = bucket_key(b, 400 + w);
      foreach (cam_at[j]) ck.push_back(bucket_key(b + 1 + j, 500 + j));
      for (int age = 15; age >= 0; age--) begin

        // Write the entries with this age
        for (int w = 0; w < WAYS; w++) write_way(wk[w], w, b, 0, 4'(age), 9'd1);
        foreach (cam_at[j]) write_cam(ck[j], cam_at[j], 0, 4'(age), 9'd1);

        // Send one frame of each station from its own context
        for (int w = 0; w < WAYS; w++) send(frame(1, BROADCAST, wk[w][47:0]));
        foreach (ck[j]) send(frame(1, BROADCAST, ck[j][47:0]));
        wait_idle();

        // Check that every age is 0
        for (int w = 0; w < WAYS; w++) check_entry_word(w, b);
        foreach (cam_at[j]) check_entry_word(4 + cam_at[j], 0);
      end
      check_counters("after refreshing every age");

      // Remove the entries, so that later sweeps find none of them
      for (int w = 0; w < WAYS; w++) write_way(wk[w], w, b, 0, 0, 0, 0);
      foreach (cam_at[j]) write_cam(ck[j], cam_at[j], 0, 0, 0, 0);
    endtask

    // Static entries with a non-zero age, hit by bursts from another context and from their own
    task automatic static_entries();
      key_t sw;
      key_t sc;
      int b;
      int c;
      longint unsigned seen_before[COUNTERS];
      longint unsigned seen_after[COUNTERS];
      int watched[$];
      b = 90;
      c = cam_depth - 2;
      note($sformatf("static entries in bucket %0d way 2 and CAM %0d", b, c));
      sw = bucket_key(b, 600);
      sc = bucket_key(b + 1, 601);
      write_way(sw, 2, b, 1, 4'd5, 9'd2);
      write_cam(sc, c, 1, 4'd9, 9'd2);
      wait_idle();
      settle_counters();
      read_counters(seen_before);

      // Send bursts with the static keys as SA, from other contexts and from the destination
      for (int i = 0; i < 6; i++) begin
        send(frame(3, BROADCAST, sw[47:0]));
        send(frame(3, BROADCAST, sc[47:0]));
        send(frame(200, BROADCAST, sw[47:0]));
        send(frame(200, BROADCAST, sc[47:0]));
      end
      for (int i = 0; i < 4; i++) begin
        send(frame(2, BROADCAST, sw[47:0]));
        send(frame(2, BROADCAST, sc[47:0]));
      end
      wait_idle();

      // Check the entries and the learning counters
      check_entry(2, b, 1);
      check_entry(4 + c, 0, 1);
      read_counters(seen_after);
      watched = '{C_LEARNED, C_MOVES, C_LEARN_DROPS, C_DUPLICATES};
      foreach (watched[i])
        if (seen_after[watched[i]] != seen_before[watched[i]])
          fail($sformatf("counter %s moved from %0d to %0d on frames that hit static entries",
                         counter_name(watched[i]), seen_before[watched[i]], seen_after[watched[i]]));
      settle_counters();

      // Forward to the static entries
      send(frame(4, sw[47:0], station_mac(50)));
      send(frame(201, sc[47:0], station_mac(51)));
      wait_idle();
      check_counters("after frames on static entries");
    endtask

    // cam_overflow: a bucket filled past four ways, then sweep, refresh and move
    task automatic test_cam_overflow();
      key_t k[$];
      key_t extra[$];
      key_t x;
      int b;
      bit [31:0] status;
      watchdog_us = 1500;
      b = 37;
      wr(A_CTRL, 32'h1);
      std_topology();

      // Every check follows STATUS.IDLE with no sweep running, so checked frames meet no learn or sweep step

      // Learn six stations of one bucket: four ways, then CAM entries 0 and 1
      note($sformatf("six stations in bucket %0d", b));
      for (int i = 0; i < 6; i++) k.push_back(bucket_key(b, i));
      for (int i = 0; i < 6; i++) send(frame(1, BROADCAST, k[i][47:0]));
      wait_idle();
      check_bucket(b, 1);
      for (int i = 0; i < 3; i++) check_entry(4 + i, 0, 1);
      for (int i = 0; i < 6; i++) send(frame(2, k[i][47:0], station_mac(40)));
      wait_idle();
      check_counters("after the overflow");

      // Raise the ages, then refresh the CAM entry with the bucket still full
      note("sweep, then refresh in the CAM with the bucket full");
      run_sweep(3, 15, pass_ns(3) + 300.0 * period);
      wait_idle();
      check_model_entries(1, 2);
      send(frame(1, BROADCAST, k[4][47:0]));
      wait_idle();
      check_bucket(b, 1);
      for (int i = 0; i < 3; i++) check_entry(4 + i, 0, 1);
      check_counters("after the CAM refresh");

      // Free a way, raise the ages again, and refresh and move the CAM entry
      note("refresh and move in the CAM with a free way");
      delete_key(k[2], status);
      run_sweep(3, 15, pass_ns(3) + 300.0 * period);
      wait_idle();
      check_model_entries(1, 4);
      send(frame(1, BROADCAST, k[4][47:0]));
      wait_idle();
      check_bucket(b, 1);
      for (int i = 0; i < 3; i++) check_entry(4 + i, 0, 1);
      send(frame(2, BROADCAST, k[4][47:0]));
      wait_idle();
      check_bucket(b, 1);
      for (int i = 0; i < 3; i++) check_entry(4 + i, 0, 1);
      send(frame(3, k[4][47:0], station_mac(41)));
      send(frame(200, BROADCAST, k[0][47:0]));
      wait_idle();
      send(frame(3, k[0][47:0], station_mac(41)));
      wait_idle();
      check_bucket(b, 1);
      check_counters("after the CAM move");

      // Fill the free way and the rest of the CAM, then overflow both
      note($sformatf("fill the CAM to its depth of %0d", cam_depth));
      for (int i = 0; i < cam_depth - 1; i++) extra.push_back(bucket_key(b, 100 + i));
      foreach (extra[i]) send(frame(3, BROADCAST, extra[i][47:0]), 8);
      x = bucket_key(b, 99);
      send(frame(4, BROADCAST, x[47:0]), 8);
      wait_idle();
      check_bucket(b, 1);
      check_cam(1);
      send(frame(2, x[47:0], station_mac(42)));
      send(frame(2, extra[cam_depth - 2][47:0], station_mac(42)));
      wait_idle();
      check_counters("after a miss against a full bucket and CAM");

      // Free one CAM entry by command and learn into it
      delete_key(k[5], status);
      send(frame(4, BROADCAST, x[47:0]));
      wait_idle();
      check_cam(1);
      send(frame(2, x[47:0], station_mac(42)));
      wait_idle();

      // Sweep everything away
      note("sweep every entry away");
      sweep_clean();
      check_bucket(b, 0);
      check_cam(0);
      check_counters("after the sweep");
      if (cam_depth > 64) upper_cam_moves(b);
      else note($sformatf("no CAM entries from 64 on at CAM_DEPTH %0d", cam_depth));
    endtask

    // Learn stations into CAM entries from 64 on, each moved by a frame from another context a few cycles later
    task automatic upper_cam_moves(int b);
      key_t fill;
      key_t mk[$];
      int offsets[$];
      note("learn into CAM entries 64 and above, each moved a few cycles later");

      // Fill the four ways of the bucket and CAM entries 0 to 63
      for (int i = 0; i < WAYS + 64; i++) begin
        fill = bucket_key(b, 200 + i);
        send(frame(3, BROADCAST, fill[47:0]), 8);
      end
      wait_idle();

      // Learn each station on context 1 and move it to context 2 at its offset
      offsets = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 14};
      if (offsets.size() > cam_depth - 64) offsets = offsets[0:cam_depth - 65];
      foreach (offsets[j]) begin
        mk.push_back(bucket_key(b, 300 + j));
        send(frame(1, BROADCAST, mk[j][47:0]));
        send(frame(2, BROADCAST, mk[j][47:0]), offsets[j]);
        wait_idle();
      end

      // Check that each station is held once, at its entry, and forwards to context 2
      check_bucket(b, 1);
      check_cam(1);
      foreach (mk[j]) send(frame(4, mk[j][47:0], station_mac(60)));
      wait_idle();
      check_counters("after moves that follow learns in the upper CAM");
    endtask

    // commands: table commands against learning, the sweep and their own outcomes

    real cmd_t0;
    real cmd_t1;

    // Run a command that the model does not follow, and note when its bus write started and ended
    task automatic timed_command(int op, int way, int index, output bit [31:0] status);
      bit [31:0] unused;
      bit err;
      apb(1, A_CMD, cmd_word(op, way, index), unused, err);
      cmd_t0 = apb_t0;
      cmd_t1 = apb_t1;
      if (err) fail($sformatf("command %0d ends with apb_pslverr", op));
      rd(A_CMD_STATUS, status);
    endtask

    // Compare the holding registers with the model
    task automatic check_hold();
      key_t k;
      bit [31:0] e;
      read_hold(k, e);
      if (k != m.hold_key() || e != (m.hold_entry & 32'h810F_01FF))
        fail($sformatf("holding registers %015h %08h, expected %015h %08h", k, e, m.hold_key(), m.hold_entry));
    endtask

    key_t whole_keys[$];
    bit [31:0] whole_entries[$];

    // Check an entry read back during traffic: whole, and one of the keys that may be there
    function void check_whole(key_t k, bit [31:0] e, key_t learned[$], key_t s1, key_t s2, string where);
      bit known;
      if (!e[31]) return;
      known = 0;
      foreach (whole_keys[i]) if (k == whole_keys[i] && (e & 32'h8100_01FF) == whole_entries[i]) known = 1;
      foreach (learned[i]) if (k == learned[i] && !e[24] && (e[8:0] == 1 || e[8:0] == 4)) known = 1;
      if (k == s1 && e[24] && e[8:0] == 200) known = 1;
      if (k == s2 && e[24] && e[8:0] == 201) known = 1;
      if (!known) fail($sformatf("%s holds key %015h entry %08h, which no request or command wrote", where, k, e));
    endfunction

    task automatic test_commands();
      key_t cs[$];
      key_t k;
      key_t s1;
      key_t s2;
      key_t lk[$];
      key_t seen[$];
      bit [31:0] status;
      bit [31:0] e;
      int copies;
      int c;
      int d;
      int polls;
      longint unsigned cnt_a[COUNTERS];
      longint unsigned cnt_b[COUNTERS];
      watchdog_us = 2500;
      wr(A_CTRL, 32'h1);
      std_topology();
      insert_key(skey(2, station_mac(60)), 1, 9'd2, status);
      insert_key(skey(3, station_mac(61)), 1, 9'd3, status);

      // A queued learn of K, an insert of K, then a sweep that frees a way: K must stay single and static
      note("queued learn of a key, insert of the same key, sweep frees a way");
      c = 123;
      for (int i = 0; i < 4; i++) cs.push_back(bucket_key(c, 200 + i));
      for (int i = 0; i < 3; i++) insert_key(cs[i], 1, 9'(2 + i), status);
      send(frame(1, BROADCAST, cs[3][47:0]));
      wait_idle();
      check_bucket(c, 1);
      k = bucket_key(c, 300);
      set_hold(k, 1, 1, 0, 9'd200);
      m.set_hold(k, 1, 1, 0, 9'd200);
      read_counters(cnt_a);

      // A sweep step due every cycle keeps port 0 busy, so the learn request is likely to wait in the queue
      wr(A_AGE_MAX, 2);
      wr(A_SWEEP_STEP, 0);
      wr(A_CTRL, 32'h3);
      m.track = 0;
      send(frame(1, BROADCAST, k[47:0]));
      wait_drain();
      timed_command(OP_INSERT, 0, 0, status);
      note($sformatf("insert status %08h", status));
      if (status[1:0] != OUT_DONE) fail($sformatf("insert into a bucket with free CAM entries gives outcome %0d", status[1:0]));
      polls = 0;
      forever begin
        read_counter(C_AGED, cnt_b[C_AGED]);
        if (cnt_b[C_AGED] > cnt_a[C_AGED]) break;
        polls++;
        if (polls > 400) begin
          fail("the sweep never removes the learned way");
          break;
        end
      end
      wr(A_CTRL, 32'h1);
      wait_idle();
      m.track = 1;
      count_copies(k, copies, e);
      if (copies != 1 || !e[24] || e[8:0] != 200)
        fail($sformatf("key %015h is held %0d times, last entry %08h; expected once, static, destination 200", k, copies, e));
      read_counters(cnt_b);
      if (cnt_b[C_LEARNED] - cnt_a[C_LEARNED] == 1 && cnt_b[C_DUPLICATES] == cnt_a[C_DUPLICATES])
        note("the learn request ran before the insert");
      else if (cnt_b[C_LEARNED] == cnt_a[C_LEARNED] && cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES] == 1)
        note("the insert discarded the queued learn request as a duplicate");
      else
        fail($sformatf("learned %0d and duplicates %0d after one learn request and an insert of its key",
                       cnt_b[C_LEARNED] - cnt_a[C_LEARNED], cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES]));
      if (cnt_b[C_AGED] - cnt_a[C_AGED] != 1) fail($sformatf("%0d entries aged, expected 1", cnt_b[C_AGED] - cnt_a[C_AGED]));
      if (cnt_b[C_LEARN_DROPS] != cnt_a[C_LEARN_DROPS]) fail("learn drops counted");
      resync_bucket(c);
      resync_cam();
      for (int i = C_LEARNED; i < COUNTERS; i++) begin
        m.lo[i] = cnt_b[i];
        m.hi[i] = cnt_b[i];
      end
      send(frame(2, k[47:0], station_mac(60)));
      wait_idle();
      check_counters("after the insert over a queued learn");

      // Commands while frames learn into one bucket at full rate, with entries read back during traffic.
      // Commands and learn requests for other keys of the bucket run in either order, so the insert may find the
      // bucket and the CAM full or not; each outcome is accepted and the readback is checked against it.
      note("commands while learning into one bucket at full rate");
      d = 300;
      s1 = bucket_key(d, 400);
      s2 = bucket_key(d, 401);
      for (int i = 0; i < 24; i++) lk.push_back(bucket_key(d, 500 + i));
      read_counters(cnt_a);
      whole_keys.delete();
      whole_entries.delete();
      for (int i = 0; i < cam_depth; i++)
        if (m.cam[i].valid) begin
          whole_keys.push_back(m.cam[i].key);
          whole_entries.push_back({m.cam[i].valid, 6'b0, m.cam[i].stat, 15'b0, m.cam[i].dest});
        end
      m.track = 0;
      fork
        begin
          for (int pass = 0; pass < 20; pass++) begin
            for (int i = 0; i < 24; i++) begin
              send(frame(pass % 2 == 0 ? 1 : 4, BROADCAST, lk[i][47:0]));
              if (i % 6 == 5) begin
                send(frame(2, s1[47:0], station_mac(60)));
                send(frame(3, s2[47:0], station_mac(61)));
              end
            end
            wait_sent();
          end
        end
        begin
          key_t rk;
          bit [31:0] re;
          int ins_way;
          bit ins_done;
          cycles(40);
          set_hold(s1, 1, 1, 0, 9'd200);
          force_view(s1, 1, 9'd200, $realtime, NEVER);
          timed_command(OP_INSERT, 0, 0, status);
          ins_done = status[1:0] == OUT_DONE;
          ins_way = status[2] ? -1 : int'(status[4:3]);
          note($sformatf("insert during learning: status %08h", status));
          if (status[1:0] != OUT_DONE && status[1:0] != OUT_FULL) fail($sformatf("insert outcome %0d", status[1:0]));
          if (ins_done) m.key_hist[s1].close(cmd_t1);
          else begin
            m.key_hist[s1].close(cmd_t1);
            force_view(s1, 0, 0, cmd_t0, cmd_t1);
          end
          for (int w = 0; w < WAYS; w++) begin
            read_entry(w, d, rk, re);
            check_whole(rk, re, lk, s1, s2, $sformatf("way %0d read during learning", w));
          end
          set_hold(s2, 1, 1, 0, 9'd201);
          force_view(s2, 1, 9'd201, $realtime, NEVER);
          timed_command(OP_WRITE_WAY, ins_way == 1 ? 2 : 1, d, status);
          m.key_hist[s2].close(cmd_t1);
          if (status[1:0] != OUT_DONE) fail($sformatf("write way outcome %0d", status[1:0]));
          set_hold(s1, 0, 0, 0, 0);
          force_view(s1, 0, 0, $realtime, NEVER);
          timed_command(OP_DELETE, 0, 0, status);
          m.key_hist[s1].close(cmd_t1);
          if (status[1:0] != (ins_done ? OUT_DONE : OUT_NOT_FOUND)) fail($sformatf("delete outcome %0d", status[1:0]));
          for (int i = 0; i < 8; i++) begin
            read_entry(4 + i, 0, rk, re);
            check_whole(rk, re, lk, s1, s2, $sformatf("CAM %0d read during learning", i));
          end
        end
      join
      wait_idle();
      m.track = 1;

      // Read the bucket and the CAM back: whole entries, no key twice, the static entry where it was written
      for (int loc = 0; loc < 4 + cam_depth; loc++) begin
        key_t rk;
        bit [31:0] re;
        read_entry(loc, d, rk, re);
        if (re[31]) begin
          if (rk == s1) fail("the deleted static key is still held");
          check_whole(rk, re, lk, s1, s2, loc_text(loc, d));
          foreach (seen[i]) if (seen[i] == rk) fail($sformatf("key %015h is held twice", rk));
          seen.push_back(rk);
        end
      end
      count_copies(s2, copies, e);
      if (copies != 1) fail($sformatf("the written static key is held %0d times", copies));
      read_counters(cnt_b);
      if (cnt_b[C_MULTI_HITS] != cnt_a[C_MULTI_HITS]) fail("multiple hits counted");
      // The way written by command may have held a learned key, which later frames learn again
      if (cnt_b[C_LEARNED] - cnt_a[C_LEARNED] > 25)
        fail($sformatf("%0d learns for 24 keys and one overwritten way", cnt_b[C_LEARNED] - cnt_a[C_LEARNED]));
      note($sformatf("learned %0d, moves %0d, learn drops %0d, duplicates %0d", cnt_b[C_LEARNED] - cnt_a[C_LEARNED],
                     cnt_b[C_MOVES] - cnt_a[C_MOVES], cnt_b[C_LEARN_DROPS] - cnt_a[C_LEARN_DROPS],
                     cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES]));
      resync_bucket(d);
      resync_cam();
      for (int i = C_LEARNED; i < COUNTERS; i++) begin
        m.lo[i] = cnt_b[i];
        m.hi[i] = cnt_b[i];
      end
      send(frame(2, s1[47:0], station_mac(60)));
      send(frame(3, s2[47:0], station_mac(61)));
      wait_idle();
      check_counters("after commands during learning");
      sweep_clean();

      // A learn request that meets its queued twin merges with it and takes no second queue entry
      // An insert by key runs for about CAM_DEPTH + 8 cycles with no learn request in execution, so the requests of
      // eight new stations wait in the learn queue of eight entries. Each station's second frame finds its own
      // request queued, so it is discarded and counted as a duplicate, and no request finds the queue full.
      note("eight new stations twice each while an insert by key runs");
      k = bucket_key(311, 700);
      set_hold(k, 1, 1, 0, 9'd200);
      m.set_hold(k, 1, 1, 0, 9'd200);
      lk.delete();
      for (int i = 0; i < 8; i++) lk.push_back(skey(1, station_mac(700 + i)));
      settle_counters();
      read_counters(cnt_a);
      m.track = 0;
      fork
        timed_command(OP_INSERT, 0, 0, status);
        begin
          cycles(20);
          for (int pass = 0; pass < 2; pass++)
            for (int i = 0; i < 8; i++) send(frame(1, BROADCAST, station_mac(700 + i)));
          wait_sent();
        end
      join
      wait_idle();
      m.track = 1;
      note($sformatf("insert status %08h, command from %0.1f to %0.1f ns", status, cmd_t0, cmd_t1));
      read_counters(cnt_b);
      note($sformatf("learned %0d, learn drops %0d, duplicates %0d", cnt_b[C_LEARNED] - cnt_a[C_LEARNED],
                     cnt_b[C_LEARN_DROPS] - cnt_a[C_LEARN_DROPS], cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES]));
      if (cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES] != 8)
        fail($sformatf("%0d duplicates for eight stations sent twice while queued, expected 8",
                       cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES]));
      if (cnt_b[C_LEARN_DROPS] != cnt_a[C_LEARN_DROPS])
        fail($sformatf("%0d learn drops with eight requests in a queue of eight",
                       cnt_b[C_LEARN_DROPS] - cnt_a[C_LEARN_DROPS]));
      if (cnt_b[C_LEARNED] - cnt_a[C_LEARNED] != 8)
        fail($sformatf("%0d stations learned of eight", cnt_b[C_LEARNED] - cnt_a[C_LEARNED]));
      foreach (lk[i]) begin
        count_copies(lk[i], copies, e);
        if (copies != 1)
          fail($sformatf("station key %015h is held %0d times, last entry %08h; expected once", lk[i], copies, e));
        resync_bucket(int'(bucket_of(lk[i])));
      end
      resync_bucket(311);
      resync_cam();
      for (int i = C_LEARNED; i < COUNTERS; i++) begin
        m.lo[i] = cnt_b[i];
        m.hi[i] = cnt_b[i];
      end
      sweep_clean();

      // Insert and delete by key report the bucket of the specified hash
      note("insert, read back and delete random keys");
      for (int i = 0; i < 12; i++) begin
        key_t rk;
        rk = make_key(10'(rng.next()), random_mac());
        insert_key(rk, 1, 9'(rng.below(512)), status);
        command(OP_READ_WAY, int'(status[4:3]), int'(status[24:16]), status);
        check_hold();
        delete_key(rk, status);
      end

      // A way written with the key of another bucket reads back the key rebuilt from the tag
      note("outcomes of by-index commands");
      k = bucket_key(10, 7);
      set_hold(k, 1, 0, 4'd5, 9'd3);
      m.set_hold(k, 1, 0, 4'd5, 9'd3);
      command(OP_WRITE_WAY, 2, 11, status);
      command(OP_READ_WAY, 2, 11, status);
      check_hold();
      set_hold(k, 0, 0, 0, 0);
      m.set_hold(k, 0, 0, 0, 0);
      command(OP_WRITE_WAY, 2, 11, status);
      command(OP_READ_CAM, 0, cam_depth, status);
      check_hold();
      command(OP_WRITE_CAM, 0, 511, status);
      delete_key(bucket_key(20, 999), status);
      k = bucket_key(21, 5);
      set_hold(k, 1, 1, 4'd3, 9'd201);
      m.set_hold(k, 1, 1, 4'd3, 9'd201);
      command(OP_WRITE_CAM, 0, cam_depth - 1, status);
      command(OP_READ_CAM, 0, cam_depth - 1, status);
      check_hold();
      rd_check(A_CMD);
      send(frame(1, k[47:0], station_mac(62)));
      wait_idle();

      // Fill one bucket and the CAM, then insert
      note("insert against a full bucket and a full CAM");
      begin
        int free_entries;
        free_entries = 0;
        for (int i = 0; i < cam_depth; i++) if (!m.cam[i].valid) free_entries++;
        for (int i = 0; i < 4 + free_entries; i++) send(frame(1, BROADCAST, bucket_key(444, 700 + i)), 8);
        wait_idle();
        insert_key(bucket_key(444, 699), 1, 9'd2, status);
        if (status[1:0] != OUT_FULL) fail("insert into a full bucket and CAM does not report outcome 2");
      end
      check_counters("after the command outcomes");
      sweep_clean();
      check_counters("after the last sweep");
    endtask

    // sweep_load: full-rate SA misses against a full table for longer than a sweep pass

    bit record_accepts;
    real accept_times[$];

    function int accepted_before(real t);
      int n;
      n = 0;
      foreach (accept_times[i]) if (accept_times[i] < t) n++;
      return n;
    endfunction

    // A pass takes (512 + CAM_DEPTH) x (SWEEP_STEP + 1) cycles, measured with one new entry in every bucket
    task automatic pass_time(int step);
      longint unsigned base_aged;
      longint unsigned aged;
      real t0;
      real t_short;
      real t_read;
      real limit;
      for (int b = 0; b < BUCKETS; b++) send(frame(1 + b % 4, BROADCAST, bucket_key(b, 9000 + step)[47:0]));
      wait_idle();
      read_counter(C_AGED, base_aged);
      wr(A_AGE_MAX, 1);
      wr(A_SWEEP_STEP, step);
      wr(A_CTRL, 32'h3);
      t0 = apb_t0;
      t_short = t0;
      limit = pass_ns(step);
      forever begin
        t_read = $realtime;
        read_counter(C_AGED, aged);
        if (aged - base_aged >= 512) break;
        t_short = t_read;
        if ($realtime - t0 > 4.0 * limit) break;
      end
      note($sformatf("SWEEP_STEP %0d: every bucket visited within %0.0f to %0.0f cycles, a pass is %0.0f", step,
                     (t_short - t0) / period, ($realtime - t0) / period, limit / period));
      if (t_short - t0 > limit + 40.0 * period)
        fail($sformatf("SWEEP_STEP %0d: the sweep took over %0.0f cycles to visit every bucket, a pass is %0.0f", step,
                       (t_short - t0) / period, limit / period));
      if ($realtime - t0 < real'(511 * (step + 1)) * period)
        fail($sformatf("SWEEP_STEP %0d: every bucket visited in %0.0f cycles, faster than one step each %0d", step,
                       ($realtime - t0) / period, step + 1));
      wr(A_CTRL, 32'h1);
      wait_idle();
      void'(model_sweep_all(t0, $realtime));
      settle_counter(C_AGED);
    endtask

    // Forget every entry of the model's table, after the block's table was emptied
    function void forget_table();
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (m.ways[b][w].valid) m.resync_way(b, w, 0, 0, 0, 0, 0, $realtime);
      for (int i = 0; i < cam_depth; i++)
        if (m.cam[i].valid) m.resync_cam(i, 0, 0, 0, 0, 0, $realtime);
    endfunction

    task automatic test_sweep_load();
      key_t fill[$];
      real p;
      real slack;
      real t_on0;
      real t_on1;
      real t_stop;
      real step_ns;
      int steps;
      int filled;
      int n_sent;
      longint unsigned base[COUNTERS];
      longint unsigned now_c[COUNTERS];
      watchdog_us = 2500;
      wr(A_CTRL, 32'h1);
      wr(A_SWEEP_STEP, 7);
      wr(A_AGE_MAX, 2);
      std_topology();

      pass_time(1);
      wr(A_SWEEP_STEP, 7);
      wr(A_AGE_MAX, 2);

      // Fill every way and CAM entry, one bucket after another so that no two neighbours share a bucket
      note("fill the table at full rate");
      for (int r = 0; r < 4; r++)
        for (int b = 0; b < BUCKETS; b++) fill.push_back(bucket_key(b, 1000 * r + b));
      for (int j = 0; j < cam_depth; j++) fill.push_back(bucket_key((j * 7) % BUCKETS, 5000 + j));
      foreach (fill[i]) send(frame(1 + i % 4, BROADCAST, fill[i][47:0]));
      wait_idle();
      check_counters("after the fill");
      filled = fill.size();

      // Start the sweep; no entry can age out before its second visit, one pass later.
      // Learn requests and sweep steps on one bucket run in either order, so only sums and the schedule are
      // checked, and the DA lookups of swept entries accept hit or miss while the removal can be pending.
      p = pass_ns(7);
      step_ns = 8.0 * period;
      steps = 512 + cam_depth;
      slack = 40.0 * step_ns;
      read_counters(base);
      m.track = 0;
      wr(A_CTRL, 32'h3);
      t_on0 = apb_t0;
      t_on1 = apb_t1;
      void'(model_sweep_all(t_on0 + p - slack, t_on1 + 2.0 * p + slack));
      t_stop = t_on1 + 2.0 * p + 2.0 * slack;
      note($sformatf("sweep on at %0.1f us, pass %0.1f us; SA misses until %0.1f us", t_on1 / 1000.0, p / 1000.0,
                     t_stop / 1000.0));
      record_accepts = 1;
      accept_times.delete();
      n_sent = 0;
      fork
        begin
          while ($realtime < t_stop) begin
            while (tx_q.size() < 16) begin
              bit [47:0] da;
              da = rng.chance(70) ? fill[rng.below(filled)][47:0] : random_mac();
              send(frame(1 + rng.below(4), da, {8'h06, 8'(n_sent >> 16), 32'(n_sent * 32'h0001_3579)}));
              n_sent++;
            end
            @(posedge vif.clk);
          end
        end
        begin
          real t_last;
          t_last = t_on1 + 2.0 * p + 16.0 * step_ns;
          while ($realtime < t_last) begin
            real ta;
            real tb;
            longint unsigned aged;
            longint unsigned learned;
            longint unsigned drops;
            int n_min;
            int n_max;
            int aged_min;
            if ($realtime + p / 8.0 < t_last) #(p / 8.0);
            else #(t_last - $realtime);
            ta = $realtime;
            read_counter(C_AGED, aged);
            read_counter(C_LEARNED, learned);
            read_counter(C_LEARN_DROPS, drops);
            tb = $realtime;
            aged -= base[C_AGED];
            learned -= base[C_LEARNED];
            drops -= base[C_LEARN_DROPS];
            note($sformatf("%0.1f us into the sweep: aged %0d, learned %0d, learn drops %0d, frames %0d",
                           (ta - t_on1) / 1000.0, aged, learned, drops, accepted_before(ta)));

            // Check the second pass against the schedule: a bucket step removes four entries, a CAM step one
            n_min = int'((ta - t_on1) / step_ns) - 8 - steps;
            n_max = int'((tb - t_on0) / step_ns) + 1 - steps;
            if (n_min <= 0) aged_min = 0;
            else if (n_min <= cam_depth) aged_min = n_min;
            else aged_min = cam_depth + 4 * (n_min - cam_depth);
            if (aged_min > filled) aged_min = filled;
            if (n_max < 0) n_max = 0;
            if (aged < aged_min || aged > 4 * n_max)
              fail($sformatf("aged %0d is off the sweep's schedule, expected %0d to %0d", aged, aged_min, 4 * n_max));

            // While the table is full, every miss is dropped at once
            if (tb < t_on0 + p - slack) begin
              if (learned != 0) fail("a station was learned into the full table");
              if (drops + 0 < accepted_before(ta - 40.0 * period) || drops > accepted_before(tb))
                fail($sformatf("learn drops %0d while %0d to %0d SA misses met the full table", drops,
                               accepted_before(ta - 40.0 * period), accepted_before(tb)));
            end
          end
        end
      join
      wait_drain();
      record_accepts = 0;
      wr(A_CTRL, 32'h1);
      wait_idle();
      read_counters(now_c);
      note($sformatf("%0d SA misses: learned %0d, learn drops %0d, duplicates %0d, aged %0d", n_sent,
                     now_c[C_LEARNED] - base[C_LEARNED], now_c[C_LEARN_DROPS] - base[C_LEARN_DROPS],
                     now_c[C_DUPLICATES] - base[C_DUPLICATES], now_c[C_AGED] - base[C_AGED]));
      if (now_c[C_AGED] - base[C_AGED] != filled)
        fail($sformatf("aged %0d after two passes, expected every one of the %0d filled entries",
                       now_c[C_AGED] - base[C_AGED], filled));
      if (now_c[C_LEARNED] - base[C_LEARNED] + now_c[C_LEARN_DROPS] - base[C_LEARN_DROPS] != n_sent)
        fail("learned and learn drops do not add up to the SA misses");
      if (now_c[C_DUPLICATES] != base[C_DUPLICATES]) fail("duplicates counted for distinct addresses");
      for (int i = C_LEARNED; i <= C_LEARN_DROPS; i++) begin
        m.lo[i] = now_c[i];
        m.hi[i] = now_c[i];
      end
      check_counters("after the sweep under load");

      // Age out what the misses learned: their ages are 0 or 1, so two passes and a little more
      m.count(C_AGED, int'(now_c[C_LEARNED] - base[C_LEARNED]), int'(now_c[C_LEARNED] - base[C_LEARNED]));
      wr(A_SWEEP_STEP, 1);
      wr(A_CTRL, 32'h3);
      #(2.2 * pass_ns(1));
      wr(A_CTRL, 32'h1);
      wait_idle();
      m.track = 1;
      forget_table();
      settle_counter(C_AGED);
      pass_time(0);
    endtask

    // context_checks: drop reasons 1 to 5, nothing learned, and the control-word flag
    task automatic test_context_checks();
      bit [47:0] d1;
      bit [47:0] sa[$];
      int first;
      watchdog_us = 800;
      set_pw_base(20'd1000);
      wr(A_CTRL, 32'h1);
      add_context(50, VA, 0, 0, 0);
      add_context(60, VA, 1, 1, 0);
      add_context(80, VA, 0, 0, 0);
      add_context(81, VA, 0, 0, 0);
      add_context(511, VA, 1, 2, 0);
      add_context(0, VA, 1, 0, 0);
      ctx_used[61] = 1;
      ctx_vsi[61] = VA;
      ctx_pw[61] = 1;
      set_ingress(61, m.ingress[60] | 32'h2000_0000);
      set_egress(61, default_egress(61, 1));
      set_ingress(70, ingress_word(0, 1, 0, 1, VA));
      set_ingress(71, ingress_word(0, 0, 1, 2, VA, 17'h1FFFF));
      set_ingress(50, ingress_word(1, 0, 0, 0, VA, 17'h1FFFF));
      check_context(50);
      check_context(71);
      d1 = station_mac(70);
      send(frame(80, BROADCAST, d1));
      wait_idle();
      check_counters("after the setup");

      // Frames that must drop, each with a new source address
      note("stale and out-of-range labels, circuit range, invalid context, kind mismatch, group SA");
      for (int i = 0; i < 20; i++) sa.push_back(station_mac(100 + i));
      send(desc_pw(20'd1050, 0, d1, sa[0], next_handle(), noise()));
      send(desc_pw(20'd999, 0, d1, sa[1], next_handle(), noise()));
      send(desc_pw(20'd1512, 1, d1, sa[2], next_handle(), noise()));
      send(desc_pw(20'hFFFFF, 0, d1, sa[3], next_handle(), noise()));
      send(desc_pw(20'd0, 1, d1, sa[4], next_handle(), noise()));
      send(desc_ac(15'd512, d1, sa[5], next_handle(), noise()));
      send(desc_ac(15'd600, d1, sa[6], next_handle(), noise()));
      send(desc_ac(15'h7FFF, d1, sa[7], next_handle(), noise()));
      send(desc_ac(15'd511, d1, sa[8], next_handle(), noise()));
      send(desc_ac(15'd60, d1, sa[9], next_handle(), noise()));
      send(desc_pw(20'd1070, 0, d1, sa[10], next_handle(), noise()));
      send(desc_ac(15'd71, d1, sa[11], next_handle(), noise()));
      send(desc_ac(15'd70, d1, sa[12], next_handle(), noise()));
      send(desc_ac(15'd100, d1, sa[13], next_handle(), noise()));
      send(frame(81, d1, sa[14] | 48'h0100_0000_0000));
      send(frame(80, d1, sa[15] | 48'h0100_0000_0000));
      send(frame(60, BROADCAST, sa[16] | 48'h0100_0000_0000));
      wait_idle();
      check_counters("after the dropped frames");

      // Frames that pass, on the edges of both ranges
      note("labels and circuits at the ends of their ranges");
      send(desc_pw(20'd1511, 0, d1, sa[17], next_handle(), noise()));
      send(desc_pw(20'd1000, 1, d1, sa[18], next_handle(), noise()));
      send(desc_ac(15'd81, d1, sa[19], next_handle(), noise()));
      wait_idle();

      // None of the dropped sources was learned
      for (int i = 0; i < 17; i++) send(frame(81, sa[i] & 48'hFEFF_FFFF_FFFF, station_mac(200)));
      for (int i = 17; i < 20; i++) send(frame(81, sa[i], station_mac(200)));
      wait_idle();
      check_counters("after the source checks");

      // Two contexts that differ only in the control-word flag
      note("two pseudowire contexts differing only in the control-word flag");
      capture = 1;
      captured.delete();
      foreach (sa[i]) if (i < 4) begin
        bit [47:0] handle;
        bit [47:0] da;
        da = i == 0 ? BROADCAST : i == 1 ? d1 : i == 2 ? station_mac(300) : sa[17];
        handle = next_handle();
        send(desc_pw(20'd1060, 0, da, station_mac(400 + i), handle, 0));
        send(desc_pw(20'd1061, 0, da, station_mac(410 + i), handle, 0));
      end
      wait_idle();
      capture = 0;
      for (int i = 0; i < captured.size(); i += 2) begin
        result_t diff;
        diff = captured[i] ^ captured[i + 1];
        diff[42:34] = 0;
        if (diff != 96'h4000_0000) fail($sformatf("results differ in %h, expected bit 30 alone", diff));
      end
      check_counters("at the end");
    endtask

    // resets: each domain alone in mid-traffic, and presetn at every phase of a table access

    int st_ctx[$];
    bit [47:0] st_mac[$];

    // Learn a set of stations on random contexts of VSI A
    task automatic learn_stations(int n, int base);
      int list[$];
      list = vsi_ctx[int'(VA)];
      st_ctx.delete();
      st_mac.delete();
      for (int i = 0; i < n; i++) begin
        st_mac.push_back(station_mac(base + i));
        st_ctx.push_back(list[rng.below(list.size())]);
        send(frame(st_ctx[i], BROADCAST, st_mac[i]));
      end
      wait_idle();
    endtask

    // Random frames between the learned stations
    task automatic station_traffic(int n, int gap_percent = 0);
      for (int i = 0; i < n; i++) begin
        int s;
        int d;
        s = rng.below(st_mac.size());
        d = rng.below(st_mac.size());
        send(frame(st_ctx[s], rng.chance(10) ? BROADCAST : st_mac[d], st_mac[s]),
             rng.chance(gap_percent) ? 1 + rng.below(3) : 0);
        if (tx_q.size() > 64) while (tx_q.size() >= 32) @(posedge vif.clk);
      end
    endtask

    task automatic core_reset_assert();
      @(posedge vif.clk);
      #(1.0);
      rst_n = 0;
      flush_core();
      m.reset(cam_depth);
    endtask

    task automatic core_reset_release();
      @(posedge vif.clk);
      #(1.0);
      rst_n = 1;
      release_edge = edge_n;
    endtask

    task automatic presetn_pulse(int length);
      @(posedge vif.pclk);
      #(1.0);
      presetn = 0;
      repeat (length) @(posedge vif.pclk);
      #(1.0);
      presetn = 1;
    endtask

    task automatic test_resets();
      bit [31:0] data;
      bit err;
      bit cmd_err;
      int n_read;
      int n_write;
      longint accepted_at_reset;
      watchdog_us = 3000;
      set_pw_base(20'h00777);
      wr(A_CTRL, 32'h1);
      std_topology();
      learn_stations(24, 3000);

      // Core reset in mid-traffic while a table command waits for the core
      note("core reset in mid-traffic, during a table command");
      set_hold(bucket_key(77, 1), 1, 1, 0, 9'd2);
      fork
        station_traffic(500);
        begin
          cycles(200);
          fork
            apb(1, A_CMD, cmd_word(OP_INSERT, 0, 0), data, cmd_err);
            begin
              while (!(apb_psel && apb_penable)) @(posedge vif.pclk);
              cycles(4);
              core_reset_assert();
            end
          join
          if (!cmd_err) fail("a command that waited for the core during the core reset did not end with apb_pslverr");
          apb(0, A_ID, 0, data, err);
          if (!err) fail("a read during the core reset did not end with apb_pslverr");
          if (apb_wait > 3) fail($sformatf("a read during the core reset waited %0d cycles", apb_wait));
          cycles(30);
          accepted_at_reset = accepted_n;
          core_reset_release();
          apb(1, A_CTRL, 32'h0, data, err);
          if (!err) fail("a write in the first cycle after the core reset did not end with apb_pslverr");
          if (apb_wait > 3) fail($sformatf("a write during clearing waited %0d cycles", apb_wait));
          apb(0, A_STATUS, 0, data, err);
          if (!err) fail("a read of STATUS during clearing did not end with apb_pslverr");
          wait_core_ready();
          cycles(1);
          if (accepted_n != accepted_at_reset + 1) fail("the descriptor offered through the clear was not taken at the first ready cycle");
        end
      join
      wait_drain();
      note("registers and tables after the core reset");
      begin
        bit [15:0] plain[$];
        plain = '{A_ID, A_CTRL, A_PW_BASE, A_SWEEP_STEP, A_AGE_MAX, A_PARAM, A_HOLD_MAC_LO, A_HOLD_MAC_HI,
                  A_HOLD_ENTRY, A_CMD, A_CMD_STATUS};
        foreach (plain[i]) rd_check(plain[i]);
      end
      check_counters("after the core reset");
      check_context(1);
      check_context(200);
      check_entry(0, int'(bucket_of(skey(1, st_mac[0]))), 1);
      check_entry(4, 0, 1);

      // Configure again and run traffic
      set_pw_base(20'h00777);
      wr(A_CTRL, 32'h1);
      std_topology();
      learn_stations(24, 3100);
      station_traffic(200);
      wait_idle();
      check_counters("after traffic following the core reset");

      // APB reset alone in mid-traffic: lookups and learning go on
      note("APB reset in mid-traffic, during a context write");
      set_egress(400, 32'h1111_1111);
      fork
        begin
          station_traffic(300);
          learn_stations(16, 3200);
        end
        begin
          bit [31:0] old_word;
          cycles(100);
          old_word = m.egress[400];
          fork
            apb(1, A_EGRESS + 16'(400 * 4), 32'h2222_2222, data, err);
            begin
              while (!(apb_psel && apb_penable)) @(posedge vif.pclk);
              presetn_pulse(3);
              apb(0, A_INGRESS + 16'(1 * 4), 0, data, err, 1);
              if (err || data != m.ingress[1])
                fail($sformatf("first access after the APB reset read %08h error %0d, expected %08h", data, err,
                               m.ingress[1]));
            end
          join
          rd(A_EGRESS + 16'(400 * 4), data);
          if (data != old_word && data != 32'h2222_2222) fail($sformatf("abandoned egress write left %08h", data));
          m.set_egress(400, data, $realtime, $realtime, $realtime);
          if (data == old_word) note("the abandoned write did not complete in the core");
          else note("the abandoned write completed in the core");
        end
      join
      wait_idle();
      check_counters("after the APB reset");

      // One-pclk presetn pulse at each phase of a table read and of a table write
      note("presetn pulse at each phase of a table read");
      set_ingress(410, 32'h8000_0410);
      set_egress(411, 32'h0041_1411);
      apb(0, A_INGRESS + 16'(410 * 4), 0, data, err);
      n_read = apb_wait + 2;
      note($sformatf("a table read takes %0d pclk cycles; pulses at cycles 0 to %0d", n_read, n_read + 6));
      for (int k = 0; k <= n_read + 6; k++) begin
        fork
          station_traffic(20);
          begin
            bit [31:0] rdata;
            bit rerr;
            fork
              apb(0, A_INGRESS + 16'(410 * 4), 0, rdata, rerr);
              begin
                @(posedge vif.pclk);
                repeat (k) @(posedge vif.pclk);
                #(1.0);
                presetn = 0;
                @(posedge vif.pclk);
                #(1.0);
                presetn = 1;
                apb(0, A_EGRESS + 16'(411 * 4), 0, data, err, 1);
                if (err || data != m.egress[411])
                  fail($sformatf("pulse at pclk %0d of a read: next access read %08h error %0d, expected %08h", k, data,
                                 err, m.egress[411]));
              end
            join
          end
        join
        check_context(410);
      end

      note("presetn pulse at each phase of a table write");
      apb(1, A_INGRESS + 16'(410 * 4), 32'h8000_0410, data, err);
      n_write = apb_wait + 2;
      note($sformatf("a table write takes %0d pclk cycles; pulses at cycles 0 to %0d", n_write, n_write + 6));
      for (int k = 0; k <= n_write + 6; k++) begin
        bit [31:0] old;
        bit [31:0] value;
        old = m.ingress[410];
        value = 32'h8000_0000 | 32'(k * 32'h0001_0101);
        fork
          station_traffic(20);
          begin
            bit [31:0] rdata;
            bit rerr;
            fork
              apb(1, A_INGRESS + 16'(410 * 4), value, rdata, rerr);
              begin
                @(posedge vif.pclk);
                repeat (k) @(posedge vif.pclk);
                #(1.0);
                presetn = 0;
                @(posedge vif.pclk);
                #(1.0);
                presetn = 1;
                apb(0, A_EGRESS + 16'(411 * 4), 0, data, err, 1);
                if (err || data != m.egress[411])
                  fail($sformatf("pulse at pclk %0d of a write: next access read %08h error %0d, expected %08h", k, data,
                                 err, m.egress[411]));
              end
            join
          end
        join
        rd(A_INGRESS + 16'(410 * 4), data);
        if (data != old && data != value) fail($sformatf("pulse at pclk %0d of a write left %08h", k, data));
        m.set_ingress(410, data, $realtime, $realtime, $realtime);
        rd(A_INGRESS + 16'(410 * 4), data);
        if (data != m.ingress[410]) fail("the ingress word changed after the abandoned write");
      end
      wait_idle();
      check_counters("after the presetn pulses");
    endtask

    // backpressure: long stalls of the result link
    task automatic test_backpressure();
      watchdog_us = 2000;
      set_pw_base(20'h00100);
      wr(A_CTRL, 32'h1);
      std_topology();
      learn_stations(40, 4000);
      note("stalls of 300 cycles");
      ready_mode = 2;
      ready_low = 300;
      ready_high = 30;
      ready_phase = 0;
      ready_count = 0;
      station_traffic(800, 20);
      wait_sent();
      note("stalls of 25 cycles");
      ready_low = 25;
      ready_high = 4;
      station_traffic(800, 20);
      wait_sent();
      note("random ready, 35% high");
      ready_mode = 1;
      ready_percent = 35;
      station_traffic(800, 20);
      wait_drain();
      ready_mode = 0;
      if (max_reserved != 8) fail($sformatf("at most %0d results were reserved during the stalls", max_reserved));
      wait_idle();
      check_counters("after the stalls");
    endtask

    // forwarding: unicast, flood, split horizon, hairpin, multiple hits and egress fields
    task automatic test_forwarding();
      bit [47:0] st[512];
      int list[$];
      key_t k;
      key_t k2;
      bit [31:0] status;
      bit [47:0] shared_mac;
      watchdog_us = 1500;
      register_checks();
      set_pw_base(20'h00500);
      wr(A_CTRL, 32'h1);
      std_topology();
      add_context(511, 10'h3FF, 0, 0, 0);
      add_context(510, 10'h3FF, 1, 3, 1);
      set_egress(511, egress_word(20'hFFFFF, 5'd31, 5'd31, 2'd0));
      add_context(0, VB, 1, 3, 1);
      set_egress(0, egress_word(20'h0, 5'd0, 5'd0, 2'd3));
      for (int c = 0; c < 512; c++) st[c] = station_mac(1000 + c);

      // Unknown destinations flood; every station is learned
      note("flood on unknown destinations");
      for (int c = 0; c < 512; c++) if (ctx_used[c]) send(frame(c, station_mac(5000 + c), st[c]));
      wait_idle();
      check_counters("after flooding");

      // Every pair of contexts in each VSI
      note("unicast, hairpin and split horizon between every pair of contexts");
      foreach (vsi_ctx[v]) begin
        list = vsi_ctx[v];
        foreach (list[i]) foreach (list[j]) send(frame(list[i], st[list[j]], st[list[i]]));
      end
      wait_idle();

      // Group destinations flood; a station of another VSI misses
      note("group destinations and VSI isolation");
      for (int c = 0; c < 512; c++)
        if (ctx_used[c]) begin
          send(frame(c, BROADCAST, st[c]));
          send(frame(c, MULTICAST, st[c]));
        end
      send(frame(1, st[5], st[1]));
      send(frame(300, st[200], st[300]));
      shared_mac = station_mac(7777);
      send(frame(3, BROADCAST, shared_mac));
      send(frame(6, BROADCAST, shared_mac));
      wait_idle();
      send(frame(1, shared_mac, st[1]));
      send(frame(5, shared_mac, st[5]));
      send(frame(203, shared_mac, st[203]));
      send(frame(301, shared_mac, st[301]));
      wait_idle();
      check_counters("after unicast and flood");

      // A key held twice in ways and once in the CAM: the lowest way wins, one multiple hit a lookup
      note("multiple hits");
      k = bucket_key(55, 1);
      k2 = bucket_key(56, 2);
      set_hold(k, 1, 1, 0, 9'd2);
      m.set_hold(k, 1, 1, 0, 9'd2);
      command(OP_WRITE_WAY, 1, 55, status);
      set_hold(k, 1, 1, 0, 9'd3);
      m.set_hold(k, 1, 1, 0, 9'd3);
      command(OP_WRITE_WAY, 3, 55, status);
      set_hold(k, 1, 1, 0, 9'd4);
      m.set_hold(k, 1, 1, 0, 9'd4);
      command(OP_WRITE_CAM, 0, 2, status);
      set_hold(k2, 1, 1, 0, 9'd2);
      m.set_hold(k2, 1, 1, 0, 9'd2);
      command(OP_WRITE_CAM, 0, 6, status);
      set_hold(k2, 1, 1, 0, 9'd200);
      m.set_hold(k2, 1, 1, 0, 9'd200);
      command(OP_WRITE_CAM, 0, 3, status);
      send(frame(1, k[47:0], st[1]));
      send(frame(1, k2[47:0], st[1]));
      send(frame(201, BROADCAST, k[47:0]));
      wait_idle();
      check_counters("after lookups of keys held twice");
      for (int i = 0; i < 4; i++) begin
        delete_key(k, status);
        send(frame(1, k[47:0], st[1]));
        wait_idle();
      end
      delete_key(k2, status);
      send(frame(1, k2[47:0], st[1]));
      send(frame(2, BROADCAST, k2[47:0]));
      wait_idle();
      check_counters("after deleting the copies");

      // Egress fields at both ends of their ranges
      note("egress word fields");
      send(frame(510, st[511], st[510]));
      send(frame(5, st[0], st[5]));
      send(frame(0, st[300], st[0]));
      wait_idle();
      check_counters("at the end");
      cam_priority();
    endtask

    // A distinct key in every CAM entry, then one key in pairs of entries at growing distances
    task automatic cam_priority();
      key_t ck[$];
      key_t pk;
      bit [47:0] sa;
      int distances[$];
      int starts[$];
      int pairs;
      note($sformatf("a distinct key and destination in each of the %0d CAM entries", cam_depth));
      wr(A_CTRL, 32'h0);
      sa = station_mac(1001);

      // Give each destination context only an egress word, which is all that a unicast result reads
      for (int i = 0; i < cam_depth; i++) begin
        set_egress(10 + i, default_egress(10 + i, 0));
        ck.push_back(bucket_key(i, 700 + i));
        write_cam(ck[i], i, 0, 0, 9'(10 + i));
      end
      foreach (ck[i]) send(frame(1, ck[i][47:0], sa));
      wait_idle();
      check_counters("after lookups of every CAM entry");

      // Move the station of every entry to context 2 by its SA, in place, then forward to each
      note("move the station of every CAM entry by its SA");
      wr(A_CTRL, 32'h1);
      foreach (ck[i]) send(frame(2, BROADCAST, ck[i][47:0]), 8);
      wait_idle();
      wr(A_CTRL, 32'h0);
      foreach (ck[i]) send(frame(1, ck[i][47:0], sa));
      wait_idle();
      check_counters("after moves in every CAM entry");

      // Write one key into two entries, of which the lower one must decide with one multiple hit counted
      note("one key in two CAM entries at distances 1 to 64");
      distances = '{1, 2, 4, 8, 16, 32, 64};
      pairs = 0;
      foreach (distances[i]) begin
        int d;
        d = distances[i];
        if (d >= cam_depth) continue;
        starts = '{0, d - 1, d, (cam_depth - d) / 2, cam_depth - 1 - d};
        foreach (starts[j]) begin
          int low;
          low = starts[j];
          if (low < 0 || low + d >= cam_depth) continue;
          pk = bucket_key(300 + pairs, 800 + pairs);
          pairs++;
          write_cam(pk, low + d, 0, 0, 9'(10 + low + d));
          write_cam(pk, low, 0, 0, 9'(10 + low));
          send(frame(1, pk[47:0], sa));
          wait_drain();
        end
      end
      wait_idle();
      check_counters($sformatf("after %0d keys held in two CAM entries", pairs));
      wr(A_CTRL, 32'h1);
    endtask

    // collisions: requests that meet on one key, bucket, entry or context word

    int cap_sent;

    function void send_probe(desc_t d, int gap = 0);
      send(d, gap);
      cap_sent++;
    endfunction

    // Check that frames of one key saw the old result and then only the new one
    function void check_order(int first, int count, int stride, bit [31:0] old_r, bit [31:0] new_r, string what);
      bit seen_new;
      int n_old;
      seen_new = 0;
      n_old = 0;
      for (int i = first; i < first + count * stride; i += stride) begin
        bit [31:0] r;
        r = {captured[i][47:46], captured[i][29:0]};
        if (r == new_r) seen_new = 1;
        else if (r == old_r) begin
          n_old++;
          if (seen_new) fail($sformatf("%s: a frame saw the old entry after an earlier frame saw the new one", what));
        end
      end
      if (!seen_new) fail($sformatf("%s: no frame saw the new entry", what));
      note($sformatf("%s: %0d of %0d frames saw the old entry", what, n_old, count));
    endfunction

    function bit [31:0] flood_of(int ctx);
      return {ACT_FLOOD, 20'b0, ctx_vsi[ctx]};
    endfunction

    function bit [31:0] unicast_to(int ctx);
      bit [31:0] e;
      e = m.egress[ctx];
      return {ACT_UNICAST, e[31:12], e[11:7], e[6:2]};
    endfunction

    task automatic test_collisions();
      bit [47:0] s2;
      bit [31:0] status;
      bit [31:0] e;
      int first;
      int copies;
      key_t k;
      longint unsigned cnt_a[COUNTERS];
      longint unsigned cnt_b[COUNTERS];
      watchdog_us = 4000;
      set_pw_base(20'h00300);
      wr(A_CTRL, 32'h1);
      std_topology();
      s2 = station_mac(2);
      send(frame(2, BROADCAST, s2));
      wait_idle();
      capture = 1;
      captured.delete();
      cap_sent = 0;

      // Each case below accepts either order, and checks that once a frame sees the new entry no later frame
      // sees the old one

      // A lookup meets the learn of its key, at every offset
      note("lookups against the learn of their key");
      for (int g = 0; g < 10; g++) begin
        bit [47:0] a;
        a = station_mac(2000 + g);
        send_probe(frame(1, BROADCAST, a));
        first = cap_sent;
        for (int j = 0; j < 56; j++) send_probe(frame(2, a, s2), j == 0 ? g : 0);
        wait_idle();
        check_order(first, 56, 1, flood_of(1), unicast_to(1), $sformatf("learn at offset %0d", g));
      end

      // A lookup meets a move of its key
      note("lookups against a move of their key");
      for (int g = 0; g < 4; g++) begin
        bit [47:0] a;
        a = station_mac(2000 + g);
        send_probe(frame(3 + g % 2, BROADCAST, a));
        first = cap_sent;
        for (int j = 0; j < 56; j++) send_probe(frame(2, a, s2), j == 0 ? 2 * g : 0);
        wait_idle();
        check_order(first, 56, 1, unicast_to(1), unicast_to(3 + g % 2),
                    $sformatf("move at offset %0d", 2 * g));
      end

      // A CAM search meets the CAM write that learns its key
      note("lookups against a learn into the CAM");
      for (int i = 0; i < 4; i++) send_probe(frame(1, BROADCAST, bucket_key(90, i)[47:0]));
      wait_idle();
      k = bucket_key(90, 4);
      send_probe(frame(3, BROADCAST, k[47:0]));
      first = cap_sent;
      for (int j = 0; j < 56; j++) send_probe(frame(2, k[47:0], s2));
      wait_idle();
      check_order(first, 56, 1, flood_of(3), unicast_to(3), "learn into the CAM");
      check_entry(4, 0, 1);

      // A lookup meets an insert and a delete of its key
      note("lookups against commands on their key");
      k = bucket_key(91, 0);
      first = cap_sent;
      fork
        for (int j = 0; j < 240; j++) send_probe(frame(2, k[47:0], s2));
        begin
          cycles(20);
          insert_key(k, 1, 9'd4, status);
        end
      join
      wait_idle();
      check_order(first, 240, 1, flood_of(2), unicast_to(4), "insert");
      first = cap_sent;
      fork
        for (int j = 0; j < 240; j++) send_probe(frame(2, k[47:0], s2));
        begin
          cycles(20);
          delete_key(k, status);
        end
      join
      wait_idle();
      check_order(first, 240, 1, unicast_to(4), flood_of(2), "delete");

      // Frames read context words while they are written: the old or the new word, never a mix
      note("context words written under traffic");
      begin
        bit [47:0] p200;
        bit [47:0] p201;
        bit [31:0] word_a;
        bit [31:0] word_b;
        p200 = station_mac(2100);
        p201 = station_mac(2101);
        send_probe(frame(200, BROADCAST, p200));
        send_probe(frame(201, BROADCAST, p201));
        send_probe(frame(1, BROADCAST, station_mac(2102)));
        wait_idle();
        word_a = ingress_word(1, 1, 0, 1, VA, 17'h0AAAA);
        word_b = ingress_word(1, 1, 1, 2, VA, 17'h15555);
        fork
          for (int j = 0; j < 500; j++) begin
            send_probe(frame(201, p200, p201));
            send_probe(frame(201, station_mac(2102), p201));
          end
          for (int j = 0; j < 8; j++) begin
            set_ingress(201, j % 2 == 0 ? word_b : word_a);
            set_egress(1, egress_word(20'(j * 20'h11111), 5'(j * 3), 5'(j * 5), 2'(j)));
          end
        join
        wait_idle();
      end

      // A command and learn requests for the same key
      note("insert and delete against learning of the same key");
      k = bucket_key(92, 0);
      fork
        for (int j = 0; j < 200; j++) begin
          send_probe(frame(1, BROADCAST, k[47:0]));
          send_probe(frame(2, k[47:0], s2));
        end
        begin
          cycles(60);
          insert_key(k, 1, 9'd4, status);
        end
      join
      wait_idle();
      count_copies(k, copies, e);
      if (copies != 1 || !e[24] || e[8:0] != 4) fail($sformatf("after the insert the key is held %0d times, entry %08h", copies, e));
      fork
        for (int j = 0; j < 200; j++) send_probe(frame(3, BROADCAST, k[47:0]));
        begin
          cycles(60);
          delete_key(k, status);
        end
      join
      wait_idle();
      count_copies(k, copies, e);
      if (copies != 1 || e[24] || e[8:0] != 3) fail($sformatf("after the delete the key is held %0d times, entry %08h", copies, e));
      check_counters("after commands against learning");
      settle_counters();

      // Two learn requests for one new key from two contexts, at every spacing: the later context wins
      note("one new station on two contexts at every spacing");
      read_counters(cnt_a);
      for (int g = 0; g < 16; g++) begin
        bit [47:0] a;
        a = station_mac(2200 + g);
        send_probe(frame(1, BROADCAST, a), 20);
        send_probe(frame(2, BROADCAST, a), g);
      end
      wait_idle();
      read_counters(cnt_b);
      if (cnt_b[C_LEARNED] - cnt_a[C_LEARNED] != 16) fail("not one learn for each new station");
      if (cnt_b[C_MOVES] + cnt_b[C_DUPLICATES] - cnt_a[C_MOVES] - cnt_a[C_DUPLICATES] != 16)
        fail("the second context of each station gives neither one move nor one duplicate");
      for (int g = 0; g < 16; g++) send_probe(frame(3, station_mac(2200 + g), s2));
      wait_idle();
      check_counters("after stations on two contexts");
      settle_counters();

      // The same towards the lowest and the highest context number
      // A repeat that arrives just after the earlier request completed is compared with the destination that the
      // learn queue keeps for that request. A kept destination of all zeros or all ones would match a repeat from
      // context 0 or 511 and discard it, so the station would stay on context 1.
      note("one new station moving on to context 0 or 511 at every spacing");
      begin
        int last_ctx[2];
        last_ctx = '{0, 511};
        add_context(0, VA, 0, 0, 0);
        add_context(511, VA, 0, 0, 0);
        read_counters(cnt_a);
        for (int g = 0; g < 16; g++)
          foreach (last_ctx[i]) begin
            bit [47:0] a;
            a = station_mac(2300 + 2 * g + i);
            send_probe(frame(1, BROADCAST, a), 20);
            send_probe(frame(last_ctx[i], BROADCAST, a), g);
          end
        wait_idle();
        read_counters(cnt_b);
        if (cnt_b[C_LEARNED] - cnt_a[C_LEARNED] != 32) fail("not one learn for each new station");
        if (cnt_b[C_MOVES] + cnt_b[C_DUPLICATES] - cnt_a[C_MOVES] - cnt_a[C_DUPLICATES] != 32)
          fail("the second context of each station gives neither one move nor one duplicate");

        // Look each station up from context 3: the result must be the later context's
        first = captured.size();
        for (int g = 0; g < 16; g++)
          foreach (last_ctx[i]) send_probe(frame(3, station_mac(2300 + 2 * g + i), s2));
        wait_idle();
        for (int g = 0; g < 16; g++)
          foreach (last_ctx[i]) begin
            bit [31:0] r;
            r = {captured[first + 2 * g + i][47:46], captured[first + 2 * g + i][29:0]};
            if (r != unicast_to(last_ctx[i]))
              fail($sformatf("station sent on context 1, then on %0d after %0d cycles, is not forwarded to %0d",
                             last_ctx[i], g, last_ctx[i]));
          end
        check_counters("after stations moving on to context 0 or 511");
        settle_counters();
      end

      // A move seen twice is one move, never lost as a duplicate
      note("a move reported by two frames");
      read_counters(cnt_a);
      send_probe(frame(3, BROADCAST, station_mac(2200)));
      send_probe(frame(3, BROADCAST, station_mac(2200)));
      wait_idle();
      read_counters(cnt_b);
      if (cnt_b[C_MOVES] - cnt_a[C_MOVES] != 1) fail($sformatf("%0d moves for one move", cnt_b[C_MOVES] - cnt_a[C_MOVES]));
      send_probe(frame(2, station_mac(2200), s2));
      wait_idle();

      // A station that moves away and straight back ends on one of the two
      note("a station that moves away and straight back");
      k = skey(1, station_mac(2201));
      send_probe(frame(2, BROADCAST, k[47:0]));
      send_probe(frame(4, BROADCAST, k[47:0]));
      wait_idle();
      count_copies(k, copies, e);
      if (copies != 1 || (e[8:0] != 2 && e[8:0] != 4)) fail($sformatf("the station is held %0d times, entry %08h", copies, e));
      resync_bucket(int'(bucket_of(k)));
      settle_counters();

      // A learn and a sweep step on the same bucket
      note("learning into a bucket while the sweep runs");
      wr(A_SWEEP_STEP, 1);
      wr(A_AGE_MAX, 15);
      wr(A_CTRL, 32'h3);
      for (int i = 0; i < 6; i++) send_probe(frame(1 + i % 3, BROADCAST, bucket_key(93, i)[47:0]));
      wait_drain();
      cycles(100);
      wr(A_CTRL, 32'h1);
      wait_idle();
      for (int w = 0; w < WAYS; w++) check_entry(w, 93, 0);
      for (int i = 0; i < cam_depth; i++) if (m.cam[i].valid) check_entry(4 + i, 0, 0);

      // A command and a sweep step on the same bucket, in either order: the delete finds the entry or the sweep
      // has removed it, and the aged count must agree with the outcome
      note("commands while the sweep removes entries of their bucket");
      begin
        key_t n0;
        key_t s0;
        key_t s1;
        int nonstatic;
        bit [31:0] del_status;
        n0 = bucket_key(94, 0);
        s0 = bucket_key(94, 2);
        s1 = bucket_key(94, 3);
        send_probe(frame(1, BROADCAST, n0[47:0]));
        send_probe(frame(1, BROADCAST, bucket_key(94, 1)[47:0]));
        wait_idle();
        insert_key(s0, 1, 9'd3, status);
        refresh_all();
        nonstatic = m.occupancy(1);
        read_counters(cnt_a);
        m.track = 0;
        wr(A_AGE_MAX, 1);
        wr(A_CTRL, 32'h3);
        set_hold(n0, 0, 0, 0, 0);
        timed_command(OP_DELETE, 0, 0, del_status);
        set_hold(s1, 1, 1, 0, 9'd4);
        timed_command(OP_INSERT, 0, 0, status);
        #(pass_ns(1) + 200.0 * period);
        wr(A_CTRL, 32'h1);
        wait_idle();
        m.track = 1;
        read_counters(cnt_b);
        if (del_status[1:0] != OUT_DONE && del_status[1:0] != OUT_NOT_FOUND) fail("delete outcome");
        if (cnt_b[C_AGED] - cnt_a[C_AGED] != nonstatic - (del_status[1:0] == OUT_DONE ? 1 : 0))
          fail($sformatf("aged %0d with %0d non-static entries and delete outcome %0d", cnt_b[C_AGED] - cnt_a[C_AGED],
                         nonstatic, del_status[1:0]));
        note($sformatf("delete outcome %0d", del_status[1:0]));
        void'(model_sweep_all($realtime, $realtime));
        resync_bucket(94);
        resync_cam();
        if (m.find_key(s0) < 0 || m.find_key(s1) < 0 || m.find_key(n0) >= 0)
          fail("static entries lost or a deleted entry kept");
        for (int i = C_LEARNED; i < COUNTERS; i++) begin
          m.lo[i] = cnt_b[i];
          m.hi[i] = cnt_b[i];
        end
      end

      // A CAM move whose entry the sweep removes: the key ends up held once
      note("moves in the CAM while the sweep removes the entry");
      begin
        key_t c0;
        for (int i = 0; i < 4; i++) send_probe(frame(1, BROADCAST, bucket_key(95, i)[47:0]));
        c0 = bucket_key(95, 4);
        send_probe(frame(1, BROADCAST, c0[47:0]));
        wait_idle();
        read_counters(cnt_a);
        m.track = 0;
        fork
          for (int j = 0; j < 600; j++) send_probe(frame(1 + j % 2, BROADCAST, c0[47:0]));
          begin
            cycles(100);
            wr(A_CTRL, 32'h3);
            #(pass_ns(1) + 200.0 * period);
            wr(A_CTRL, 32'h1);
          end
        join
        for (int j = 0; j < 20; j++) send_probe(frame(1 + j % 2, BROADCAST, c0[47:0]));
        wait_idle();
        m.track = 1;
        count_copies(c0, copies, e);
        if (copies != 1 || (e[8:0] != 1 && e[8:0] != 2)) fail($sformatf("the moving key is held %0d times, entry %08h", copies, e));
        read_counters(cnt_b);
        note($sformatf("learned %0d, moves %0d, learn drops %0d, duplicates %0d", cnt_b[C_LEARNED] - cnt_a[C_LEARNED],
                       cnt_b[C_MOVES] - cnt_a[C_MOVES], cnt_b[C_LEARN_DROPS] - cnt_a[C_LEARN_DROPS],
                       cnt_b[C_DUPLICATES] - cnt_a[C_DUPLICATES]));
        resync_bucket(95);
        resync_cam();
        for (int i = C_LEARNED; i < COUNTERS; i++) begin
          m.lo[i] = cnt_b[i];
          m.hi[i] = cnt_b[i];
        end
      end

      // A burst of one new station at full rate: its discarded duplicates must not hold back its own learn, so
      // lookups after the burst, more than the learn time after its first frame, see the station
      note("bursts of one new station at full rate, then lookups of it");
      for (int n = 0; n < 8; n++) begin
        bit [47:0] a;
        a = station_mac(2400 + n);
        for (int i = 0; i < 64; i++) send_probe(frame(1, BROADCAST, a));
        for (int i = 0; i < 4; i++) send_probe(frame(2, a, s2));
        wait_idle();
      end
      capture = 0;
      check_counters("at the end");
    endtask

    // random: random contexts, stations, gaps and back-pressure from +seed
    task automatic test_random();
      int n_frames;
      int n_stations;
      bit [47:0] smac[$];
      int sctx[$];
      int slast[$];
      int svsi[$];
      int vsis[$];
      int sent;
      watchdog_us = 2500;
      n_frames = 6000;
      n_stations = 300;
      set_pw_base(20'(rng.next()));
      wr(A_CTRL, 32'h1);
      for (int v = 0; v < 3; v++) vsis.push_back(int'(10'(rng.next())));
      for (int i = 0; i < 40; i++) begin
        int c;
        c = rng.below(512);
        if (!ctx_used[c]) add_context(c, 10'(vsis[rng.below(3)]), rng.chance(50), 2'(rng.below(4)), rng.chance(50));
      end
      for (int i = 0; i < 6; i++) begin
        int c;
        c = rng.below(512);
        if (!ctx_used[c]) begin
          ctx_used[c] = 1;
          ctx_vsi[c] = 10'(vsis[0]);
          ctx_pw[c] = rng.chance(50);
          set_ingress(c, ingress_word(0, ctx_pw[c], 0, 1, ctx_vsi[c]));
        end
      end
      for (int s = 0; s < n_stations; s++) begin
        int list[$];
        int v;
        v = rng.below(3);
        list = vsi_ctx[vsis[v]];
        if (list.size() == 0) begin
          v = 0;
          list = vsi_ctx[vsis[0]];
        end
        smac.push_back(random_mac());
        sctx.push_back(list[rng.below(list.size())]);
        slast.push_back(-1000);
        svsi.push_back(v);
      end
      ready_mode = 1;
      ready_percent = 75;
      sent = 0;
      for (int phase = 0; phase < 4; phase++) begin
        note($sformatf("phase %0d", phase));
        if (phase == 2) wr(A_CTRL, 32'h0);
        if (phase == 3) wr(A_CTRL, 32'h1);
        for (int i = 0; i < n_frames / 4; i++) begin
          int s;
          int d;
          int pick;
          int gap;
          bit [47:0] da;
          bit [47:0] sa;
          desc_t desc;
          s = rng.below(n_stations);
          if (rng.chance(2) && sent - slast[s] > 200) begin
            int list[$];
            list = vsi_ctx[vsis[svsi[s]]];
            sctx[s] = list[rng.below(list.size())];
          end
          slast[s] = sent;
          pick = rng.below(100);
          d = rng.below(n_stations);
          da = pick < 75 ? smac[d] : pick < 85 ? BROADCAST : random_mac();
          sa = rng.chance(2) ? smac[s] | 48'h0100_0000_0000 : smac[s];
          gap = rng.chance(20) ? rng.below(5) : 0;
          pick = rng.below(100);
          if (pick < 3) desc = desc_ac(15'(rng.next()), da, sa, next_handle(), noise());
          else if (pick < 6) desc = desc_pw(20'(rng.next()), rng.chance(50), da, sa, next_handle(), noise());
          else if (pick < 8) begin
            desc = frame(sctx[s], da, sa);
            desc[79] = ~desc[79];
            if (desc[79]) desc[216] = 1;
            if (desc[79]) desc[239:220] = pw_base + 20'(sctx[s]);
            else desc[78:64] = 15'(sctx[s]);
          end else desc = frame(sctx[s], da, sa);
          send(desc, gap);
          sent++;
          if (tx_q.size() > 64) while (tx_q.size() >= 32) @(posedge vif.clk);
        end
        wait_idle();
        check_counters($sformatf("after phase %0d", phase));
        settle_counters();
        begin
          int c;
          c = sctx[rng.below(n_stations)];
          set_egress(c, default_egress(c, 2'(rng.below(4))));
          check_context(c);
        end
      end
      ready_mode = 0;
    endtask

    // Start every state variable from a known value
    function void clear_state();
      errors = 0;
      started = 0;
      handle_n = 0;
      edge_n = 0;
      core_ready = 0;
      release_edge = 0;
      reserved = 0;
      max_reserved = 0;
      accepted_last = 0;
      last_stall_edge = 0;
      presented = 0;
      have_next = 0;
      gap_left = 0;
      accepted_n = 0;
      taken_n = 0;
      ready_mode = 0;
      ready_percent = 100;
      ready_low = 0;
      ready_high = 1;
      ready_count = 0;
      ready_phase = 0;
      hold_pending = 0;
      first_seen = 0;
      first_edge = 0;
      max_latency = 0;
      min_latency = 1000;
      latency_frames = 0;
      record_results = 0;
      record_accepts = 0;
      capture = 0;
      cap_sent = 0;
      apb_busy = 0;
      apb_wait = 0;
      apb_aborted = 0;
      pw_base = 0;
      cam_depth = 64;
      for (int c = 0; c < 512; c++) begin
        ctx_used[c] = 0;
        ctx_vsi[c] = 0;
        ctx_pw[c] = 0;
      end
    endfunction

    task automatic run();
      string text;
      clear_state();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      period = 12.8;
      if ($value$plusargs("period_ns=%s", text)) period = text.atoreal();
      pperiod = 20.0;
      watchdog_us = 3000.0;
      m = new();
      rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
      #(0.1);
      note($sformatf("seed %0d, core clock %0.3f ns, APB clock %0.3f ns", seed, period, pperiod));
      m.window = 96.0 * period;
      fork
        core_loop();
        apb_monitor();
        watchdog();
      join_none
      bring_up();
      case (test_name)
        "workload": test_workload();
        "learning": test_learning();
        "cam_overflow": test_cam_overflow();
        "commands": test_commands();
        "sweep_load": test_sweep_load();
        "context_checks": test_context_checks();
        "resets": test_resets();
        "backpressure": test_backpressure();
        "forwarding": test_forwarding();
        "collisions": test_collisions();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drain();
      if (expect_q.size() != 0) fail($sformatf("%0d results missing", expect_q.size()));
      note($sformatf("%0d frames accepted, %0d results taken, %0d errors", accepted_n, taken_n, errors));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    endtask
  endclass

endpackage

module lfe_tb;
  import lfe_bench_pkg::*;

  lfe_tb_if bus ();
  lfe_bench bench;

  logic clk;
  logic rst_n;
  logic desc_valid;
  logic [239:0] desc_data;
  logic result_ready;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic desc_ready;
  logic result_valid;
  logic [95:0] result_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  // Return the clocks and outputs to the bench
  assign bus.clk = clk;
  assign bus.pclk = pclk;
  assign bus.desc_ready = desc_ready;
  assign bus.result_valid = result_valid;
  assign bus.result_data = result_data;
  assign bus.apb_prdata = apb_prdata;
  assign bus.apb_pready = apb_pready;
  assign bus.apb_pslverr = apb_pslverr;
  assign bus.scan_out = scan_out;

  lfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core clock from +period_ns
  initial begin
    string text;
    real period;
    period = 12.8;
    if ($value$plusargs("period_ns=%s", text)) period = text.atoreal();
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  // Start pclk off the core clock's edges; the ratio 20 / 12.8 then walks through eight phases
  initial begin
    pclk = 1'b0;
    #(3.7);
    forever #(10.0) pclk = ~pclk;
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

  // Copy the bench's core inputs to the ports 1.5 ns after each rising edge of clk
  always @(posedge clk) begin
    #(1.5);
    rst_n = bench.rst_n;
    desc_valid = bench.desc_valid;
    desc_data = bench.desc_data;
    result_ready = bench.result_ready;
  end

  // Copy the APB and test inputs 1.5 ns after each rising edge of pclk
  always @(posedge pclk) begin
    #(1.5);
    presetn = bench.presetn;
    apb_psel = bench.apb_psel;
    apb_penable = bench.apb_penable;
    apb_pwrite = bench.apb_pwrite;
    apb_paddr = bench.apb_paddr;
    apb_pwdata = bench.apb_pwdata;
    scan_mode = bench.scan_mode;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
  end

endmodule
