// Pune-LFE reference model
package lfe_model_pkg;

  typedef bit [57:0] key_t;
  typedef bit [239:0] desc_t;
  typedef bit [95:0] result_t;

  localparam int BUCKETS = 512;
  localparam int WAYS = 4;
  localparam int CAM_SLOTS = 256;
  localparam real NEVER = 1.0e30;

  // counter slots, register address 0x20 + 4 x slot
  localparam int C_RESULTS = 0;
  localparam int C_UNICAST = 1;
  localparam int C_FLOOD = 2;
  localparam int C_DROP = 3;
  localparam int C_LEARNED = 10;
  localparam int C_MOVES = 11;
  localparam int C_LEARN_DROPS = 12;
  localparam int C_DUPLICATES = 13;
  localparam int C_MULTI_HITS = 14;
  localparam int C_AGED = 15;
  localparam int COUNTERS = 16;

  // register addresses
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_CTRL = 16'h0004;
  localparam bit [15:0] A_PW_BASE = 16'h0008;
  localparam bit [15:0] A_SWEEP_STEP = 16'h000C;
  localparam bit [15:0] A_AGE_MAX = 16'h0010;
  localparam bit [15:0] A_STATUS = 16'h0014;
  localparam bit [15:0] A_PARAM = 16'h0018;
  localparam bit [15:0] A_COUNTERS = 16'h0020;
  localparam bit [15:0] A_HOLD_MAC_LO = 16'h0100;
  localparam bit [15:0] A_HOLD_MAC_HI = 16'h0104;
  localparam bit [15:0] A_HOLD_ENTRY = 16'h0108;
  localparam bit [15:0] A_CMD = 16'h010C;
  localparam bit [15:0] A_CMD_STATUS = 16'h0110;
  localparam bit [15:0] A_INGRESS = 16'h1000;
  localparam bit [15:0] A_EGRESS = 16'h2000;
  localparam bit [31:0] ID_VALUE = 32'h4C46_4501;

  // table command codes
  localparam int OP_READ_WAY = 1;
  localparam int OP_WRITE_WAY = 2;
  localparam int OP_READ_CAM = 3;
  localparam int OP_WRITE_CAM = 4;
  localparam int OP_INSERT = 5;
  localparam int OP_DELETE = 6;

  // command outcomes
  localparam int OUT_DONE = 0;
  localparam int OUT_NOT_FOUND = 1;
  localparam int OUT_FULL = 2;
  localparam int OUT_RANGE = 3;

  // actions
  localparam bit [1:0] ACT_DROP = 2'd0;
  localparam bit [1:0] ACT_UNICAST = 2'd1;
  localparam bit [1:0] ACT_FLOOD = 2'd2;

  function automatic bit [8:0] tag_hash(bit [48:0] t);
    return t[8:0] ^ t[17:9] ^ t[26:18] ^ t[35:27] ^ t[44:36] ^ {5'b0, t[48:45]};
  endfunction

  function automatic bit [8:0] bucket_of(key_t k);
    return k[8:0] ^ tag_hash(k[57:9]);
  endfunction

  function automatic key_t rebuild_key(bit [48:0] tag, bit [8:0] bucket);
    return {tag, bucket ^ tag_hash(tag)};
  endfunction

  // Build a unicast key of a chosen bucket; bit 40 is the MAC group bit
  function automatic key_t key_in_bucket(bit [9:0] vsi, bit [38:0] upper, bit [8:0] bucket);
    bit [48:0] tag;
    tag = {vsi, upper};
    tag[31] = 1'b0;
    return rebuild_key(tag, bucket);
  endfunction

  function automatic key_t make_key(bit [9:0] vsi, bit [47:0] mac);
    return {vsi, mac};
  endfunction

  function automatic bit [31:0] ingress_word(bit valid, bit pw, bit cw, bit [1:0] group, bit [9:0] vsi,
                                              bit [16:0] reserved = 0);
    return {valid, pw, cw, reserved, group, vsi};
  endfunction

  function automatic bit [31:0] egress_word(bit [19:0] label, bit [4:0] tunnel, bit [4:0] port, bit [1:0] group);
    return {label, tunnel, port, group};
  endfunction

  // Fill the unread descriptor fields from noise
  function automatic desc_t desc_ac(bit [14:0] index, bit [47:0] da, bit [47:0] sa, bit [47:0] handle,
                                    bit [63:0] noise);
    desc_t d;
    d[239:176] = {noise[31:0], noise[63:32]};
    d[175:128] = da;
    d[127:80] = sa;
    d[79] = 1'b0;
    d[78:64] = index;
    d[63:48] = noise[47:32];
    d[47:0] = handle;
    return d;
  endfunction

  function automatic desc_t desc_pw(bit [19:0] label, bit two_labels, bit [47:0] da, bit [47:0] sa,
                                    bit [47:0] handle, bit [63:0] noise);
    desc_t d;
    d[239:176] = {noise[31:0], noise[63:32]};
    if (two_labels) begin
      d[216] = 1'b0;
      d[207:188] = label;
    end else begin
      d[239:220] = label;
      d[216] = 1'b1;
    end
    d[175:128] = da;
    d[127:80] = sa;
    d[79] = 1'b1;
    d[78:64] = noise[14:0];
    d[63:48] = noise[47:32];
    d[47:0] = handle;
    return d;
  endfunction

  function automatic result_t make_result(desc_t d, int ctx, bit [31:0] ing, bit [1:0] action, int reason,
                                          bit [29:0] dst);
    result_t r;
    r = '0;
    r[95:48] = d[47:0];
    r[47:46] = action;
    r[45:43] = reason[2:0];
    r[31] = d[79];
    if (reason != 1 && reason != 2) begin
      r[42:34] = ctx[8:0];
      r[33:32] = ing[11:10];
      r[30] = ing[29];
    end
    r[29:0] = dst;
    return r;
  endfunction

  function automatic string result_text(result_t r);
    string a;
    case (r[47:46])
      ACT_DROP: a = $sformatf("drop reason %0d", r[45:43]);
      ACT_UNICAST: a = "unicast";
      ACT_FLOOD: a = "flood";
      default: a = "action 3";
    endcase
    return $sformatf("handle %012h %s ctx %0d group %0d kind %0d cw %0d dst %08h", r[95:48], a, r[42:34],
                     r[33:32], r[31], r[30], r[29:0]);
  endfunction

  // Map a descriptor to its context, or to drop reason 1 or 2
  function automatic void context_of(desc_t d, bit [19:0] pw_base, output int ctx, output int reason);
    bit [19:0] label;
    bit [20:0] diff;
    ctx = 0;
    reason = 0;
    if (d[79]) begin
      label = d[216] ? d[239:220] : d[207:188];
      diff = {1'b0, label} - {1'b0, pw_base};
      if (diff[20] || diff[19:0] >= 20'd512) reason = 1;
      else ctx = int'(diff[8:0]);
    end else begin
      if (d[78:64] >= 15'd512) reason = 2;
      else ctx = int'(d[72:64]);
    end
  endfunction

  // Small random source, the same in every simulator
  class lfe_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] next();
      bit [63:0] v;
      v = next64();
      return v[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Timed history of one value (a key's lookup view or a context word).
  // Entry i became possible at from_t[i] and certain at to_t[i]; a lookup at time t may see any entry
  // that may have been reached while the next one was not yet certain.
  class lfe_history;
    bit [63:0] value[$];
    real from_t[$];
    real to_t[$];

    function new(bit [63:0] v);
      value.push_back(v);
      from_t.push_back(-1.0);
      to_t.push_back(-1.0);
    endfunction

    function void prune(real now);
      while (value.size() > 1 && to_t[1] < now) begin
        void'(value.pop_front());
        void'(from_t.pop_front());
        void'(to_t.pop_front());
      end
    endfunction

    function void change(bit [63:0] v, real from, real to, real now);
      prune(now);
      if (value[value.size() - 1] == v && to_t[to_t.size() - 1] <= to) return;
      value.push_back(v);
      from_t.push_back(from);
      to_t.push_back(to);
    endfunction

    function void close(real to);
      if (to_t[to_t.size() - 1] > to) to_t[to_t.size() - 1] = to;
    endfunction

    function void possible(real t, ref bit [63:0] q[$]);
      int n;
      n = value.size();
      for (int i = 0; i < n; i++) begin
        bit reached;
        bit pending;
        reached = (i == 0) || (t >= from_t[i]);
        pending = (i == n - 1) || (t <= to_t[i + 1]);
        if (reached && pending) q.push_back(value[i]);
      end
    endfunction

    function bit settled(real t);
      return to_t[to_t.size() - 1] < t;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit stat;
    bit [3:0] age;
    bit [8:0] dest;
    bit [48:0] tag;
    bit known;
  } way_t;

  typedef struct {
    bit valid;
    bit stat;
    bit [3:0] age;
    bit [8:0] dest;
    key_t key;
    bit known;
  } cam_t;

  // Where a lookup found a key: way 0..3, CAM entry 4 + i, or -1 for a miss
  typedef struct {
    bit hit;
    int loc;
    bit multi;
    bit [8:0] dest;
    bit stat;
    bit [3:0] age;
  } look_t;

  class lfe_model;
    int cam_depth;

    // registers
    bit [31:0] ctrl;
    bit [19:0] pw_base;
    bit [15:0] sweep_step;
    bit [3:0] age_max;
    bit [31:0] hold_lo;
    bit [31:0] hold_hi;
    bit [31:0] hold_entry;
    bit [31:0] cmd;
    bit [31:0] cmd_status;
    bit [31:0] cmd_status_mask;

    // tables
    bit [31:0] ingress[BUCKETS];
    bit [31:0] egress[BUCKETS];
    way_t ways[BUCKETS][WAYS];
    cam_t cam[CAM_SLOTS];

    // expected counters as ranges
    longint unsigned lo[COUNTERS];
    longint unsigned hi[COUNTERS];

    // lookup views and context words over time
    lfe_history key_hist[key_t];
    lfe_history ing_hist[BUCKETS];
    lfe_history egr_hist[BUCKETS];
    lfe_history pending[$];
    key_t pending_keys[$];

    // recent source addresses, for duplicate bounds
    real sa_last[key_t];

    // learning settles within this time of the frame's acceptance
    real window;
    // learning is followed exactly only when set
    bit track;

    function new();
      window = 96 * 12.8;
      track = 1;
      reset(64);
    endfunction

    function void reset(int depth);
      cam_depth = depth;
      ctrl = 32'h1;
      pw_base = 0;
      sweep_step = 16'hFFFF;
      age_max = 4'hF;
      hold_lo = 0;
      hold_hi = 0;
      hold_entry = 0;
      cmd = 0;
      cmd_status = 0;
      cmd_status_mask = 32'hFFFF_FFFF;
      for (int i = 0; i < BUCKETS; i++) begin
        ingress[i] = 0;
        egress[i] = 0;
        ing_hist[i] = new(0);
        egr_hist[i] = new(0);
        for (int w = 0; w < WAYS; w++) ways[i][w] = '{valid: 0, stat: 0, age: 0, dest: 0, tag: 0, known: 1};
      end
      for (int i = 0; i < CAM_SLOTS; i++) cam[i] = '{valid: 0, stat: 0, age: 0, dest: 0, key: 0, known: 1};
      for (int i = 0; i < COUNTERS; i++) begin
        lo[i] = 0;
        hi[i] = 0;
      end
      key_hist.delete();
      sa_last.delete();
      pending.delete();
      pending_keys.delete();
    endfunction

    function void count(int slot, int low, int high);
      lo[slot] += low;
      hi[slot] += high;
    endfunction

    function void count_exact(int slot);
      count(slot, 1, 1);
    endfunction

    // Count one taken result, already checked against the allowed set
    function void count_result(result_t r);
      count_exact(C_RESULTS);
      case (r[47:46])
        ACT_UNICAST: count_exact(C_UNICAST);
        ACT_FLOOD: count_exact(C_FLOOD);
        default: if (r[45:43] >= 1 && r[45:43] <= 7) count_exact(C_DROP + int'(r[45:43]) - 1);
      endcase
    endfunction

    function key_t way_key(int b, int w);
      return rebuild_key(ways[b][w].tag, b[8:0]);
    endfunction

    // Search like a lookup: a way hit over a CAM hit, the lowest among equals
    function look_t lookup(key_t k);
      look_t r;
      int b;
      int hits;
      r = '{hit: 0, loc: -1, multi: 0, dest: 0, stat: 0, age: 0};
      hits = 0;
      b = int'(bucket_of(k));
      for (int w = 0; w < WAYS; w++) begin
        if (ways[b][w].valid && ways[b][w].tag == k[57:9]) begin
          hits++;
          if (!r.hit) begin
            r.hit = 1;
            r.loc = w;
            r.dest = ways[b][w].dest;
            r.stat = ways[b][w].stat;
            r.age = ways[b][w].age;
          end
        end
      end
      for (int i = 0; i < cam_depth; i++) begin
        if (cam[i].valid && cam[i].key == k) begin
          hits++;
          if (!r.hit) begin
            r.hit = 1;
            r.loc = 4 + i;
            r.dest = cam[i].dest;
            r.stat = cam[i].stat;
            r.age = cam[i].age;
          end
        end
      end
      r.multi = hits > 1;
      return r;
    endfunction

    function bit [63:0] view_of(key_t k);
      look_t l;
      l = lookup(k);
      return l.hit ? {54'b0, 1'b1, l.dest} : 64'b0;
    endfunction

    // Record a change of a key's lookup view
    function void touch(key_t k, real from, real to, real now);
      if (!key_hist.exists(k)) key_hist[k] = new(0);
      key_hist[k].change(view_of(k), from, to, now);
      if (to >= NEVER) begin
        pending.push_back(key_hist[k]);
      end
    endfunction

    function void key_views(key_t k, real t, ref bit [63:0] q[$]);
      if (key_hist.exists(k)) key_hist[k].possible(t, q);
      else q.push_back(view_of(k));
    endfunction

    function bit key_settled(key_t k, real t);
      if (!key_hist.exists(k)) return 1;
      return key_hist[k].settled(t);
    endfunction

    // Change a context word; frames between from and to may see either word
    function void set_ingress(int ctx, bit [31:0] word, real from, real to, real now);
      ingress[ctx] = word;
      ing_hist[ctx].change({32'b0, word}, from, to, now);
      if (to >= NEVER) pending.push_back(ing_hist[ctx]);
    endfunction

    function void set_egress(int ctx, bit [31:0] word, real from, real to, real now);
      egress[ctx] = word;
      egr_hist[ctx].change({32'b0, word}, from, to, now);
      if (to >= NEVER) pending.push_back(egr_hist[ctx]);
    endfunction

    // Make every open change certain from time to on
    function void close_pending(real to);
      foreach (pending[i]) pending[i].close(to);
      pending.delete();
      pending_keys.delete();
    endfunction

    // Collect every result that the specification allows for a frame accepted at time t.
    // A lookup that meets a learn, move, removal or command on its key, or a write of its context word, may
    // see the old or the new value in either order, so every value still open at time t is accepted.
    function void predict(desc_t d, real t, ref result_t allowed[$]);
      int ctx;
      int reason;
      bit [63:0] ing_views[$];
      context_of(d, pw_base, ctx, reason);
      if (reason != 0) begin
        allowed.push_back(make_result(d, 0, 0, ACT_DROP, reason, 0));
        return;
      end
      ing_hist[ctx].possible(t, ing_views);
      foreach (ing_views[i]) begin
        bit [31:0] ing;
        ing = ing_views[i][31:0];
        if (!ing[31]) add(allowed, make_result(d, ctx, ing, ACT_DROP, 3, 0));
        else if (ing[30] != d[79]) add(allowed, make_result(d, ctx, ing, ACT_DROP, 4, 0));
        else if (d[120]) add(allowed, make_result(d, ctx, ing, ACT_DROP, 5, 0));
        else if (d[168]) add(allowed, make_result(d, ctx, ing, ACT_FLOOD, 0, {20'b0, ing[9:0]}));
        else begin
          bit [63:0] views[$];
          key_views(make_key(ing[9:0], d[175:128]), t, views);
          foreach (views[j]) begin
            if (!views[j][9]) add(allowed, make_result(d, ctx, ing, ACT_FLOOD, 0, {20'b0, ing[9:0]}));
            else if (int'(views[j][8:0]) == ctx) add(allowed, make_result(d, ctx, ing, ACT_DROP, 6, 0));
            else begin
              bit [63:0] egr_views[$];
              egr_hist[views[j][8:0]].possible(t, egr_views);
              foreach (egr_views[e]) begin
                bit [31:0] egr;
                egr = egr_views[e][31:0];
                if (egr[1:0] == ing[11:10] && ing[11:10] != 0)
                  add(allowed, make_result(d, ctx, ing, ACT_DROP, 7, 0));
                else
                  add(allowed, make_result(d, ctx, ing, ACT_UNICAST, 0, {egr[31:12], egr[11:7], egr[6:2]}));
              end
            end
          end
        end
      end
    endfunction

    function void add(ref result_t q[$], input result_t r);
      foreach (q[i]) if (q[i] == r) return;
      q.push_back(r);
    endfunction

    function int free_way(int b);
      for (int w = 0; w < WAYS; w++) if (!ways[b][w].valid) return w;
      return -1;
    endfunction

    function int free_cam();
      for (int i = 0; i < cam_depth; i++) if (!cam[i].valid) return i;
      return -1;
    endfunction

    function void write_loc(key_t k, int loc, bit [8:0] dest, bit stat, bit [3:0] age, bit valid);
      if (loc < 4) begin
        ways[bucket_of(k)][loc] = '{valid: valid, stat: stat, age: age, dest: dest, tag: k[57:9], known: 1};
      end else begin
        cam[loc - 4] = '{valid: valid, stat: stat, age: age, dest: dest, key: k, known: 1};
      end
    endfunction

    // Count the multiple hits of a lookup; ambiguous lookups widen the range only
    function void count_multi(key_t k, bit certain);
      look_t l;
      l = lookup(k);
      if (!l.multi) return;
      if (certain) count_exact(C_MULTI_HITS);
      else count(C_MULTI_HITS, 0, 1);
    endfunction

    // Apply a frame's learning to the table, in the order of acceptance.
    // Where requests for one key meet, a lookup may see the entry before or after an earlier request ran, so
    // the counters that depend on it (moves, duplicates, multiple hits) are given as ranges.
    // The learn engine runs requests in that order and merges those for one key so that the latest frame
    // decides, so the table that follows is fixed; only counters and the time of each change vary.
    function void learn_frame(desc_t d, real t);
      int ctx;
      int reason;
      bit [31:0] ing;
      key_t da_key;
      key_t sa_key;
      bit recent;
      bit settled;
      look_t l;
      context_of(d, pw_base, ctx, reason);
      if (reason != 0) return;
      ing = ingress[ctx];
      da_key = make_key(ing[9:0], d[175:128]);
      sa_key = make_key(ing[9:0], d[127:80]);
      if (!ing[31] || ing[30] != d[79] || d[120]) begin
        if (!d[168]) count_multi(da_key, 0);
        if (!d[120]) count_multi(sa_key, 0);
        return;
      end
      if (d[168]) count_multi(da_key, 0);
      else count_multi(da_key, key_settled(da_key, t));
      count_multi(sa_key, key_settled(sa_key, t));
      if (!ctrl[0]) return;
      recent = sa_last.exists(sa_key) && (t - sa_last[sa_key] < window);
      sa_last[sa_key] = t;
      if (recent) count(C_DUPLICATES, 0, 1);
      foreach (pending_keys[i]) begin
        if (pending_keys[i] == sa_key) begin
          // A command on this key is in progress: the request is discarded or runs after it
          count(C_DUPLICATES, 0, 1);
          count(C_MOVES, 0, 1);
          count(C_LEARNED, 0, 1);
          return;
        end
      end
      settled = key_settled(sa_key, t) && !recent;
      if (!track) return;
      l = lookup(sa_key);
      if (l.hit && l.stat) return;
      if (l.hit) begin
        if (l.dest != ctx[8:0]) begin
          write_loc(sa_key, l.loc, ctx[8:0], 0, 0, 1);
          if (settled) count_exact(C_MOVES);
          else count(C_MOVES, 0, 1);
          touch(sa_key, t, t + window, t);
        end else begin
          write_loc(sa_key, l.loc, l.dest, 0, 0, 1);
        end
        return;
      end
      begin
        int w;
        int c;
        w = free_way(int'(bucket_of(sa_key)));
        c = free_cam();
        if (w >= 0) write_loc(sa_key, w, ctx[8:0], 0, 0, 1);
        else if (c >= 0) write_loc(sa_key, 4 + c, ctx[8:0], 0, 0, 1);
        else begin
          count_exact(C_LEARN_DROPS);
          return;
        end
        count_exact(C_LEARNED);
        touch(sa_key, t, t + window, t);
      end
    endfunction

    function key_t hold_key();
      return {hold_hi[25:16], hold_hi[15:0], hold_lo};
    endfunction

    function void set_hold(key_t k, bit valid, bit stat, bit [3:0] age, bit [8:0] dest);
      hold_lo = k[31:0];
      hold_hi = {6'b0, k[57:48], k[47:32]};
      hold_entry = {valid, 6'b0, stat, 4'b0, age, 7'b0, dest};
    endfunction

    function bit [31:0] status_word(int outcome, bit in_cam, int way, int index);
      bit [31:0] s;
      s = 0;
      s[1:0] = outcome[1:0];
      s[2] = in_cam;
      s[4:3] = way[1:0];
      s[24:16] = index[8:0];
      return s;
    endfunction

    // Search for a by-key command: the way or CAM entry that holds the key
    function int find_key(key_t k);
      look_t l;
      l = lookup(k);
      return l.hit ? l.loc : -1;
    endfunction

    // Run a table command at its start; the changes stay open until close_pending.
    // Returns 0 when the command is refused on the bus.
    function bit command(bit [31:0] word, real t);
      int op;
      int way;
      int index;
      key_t k;
      op = int'(word[2:0]);
      way = int'(word[4:3]);
      index = int'(word[24:16]);
      if (op == 0 || op == 7) return 0;
      cmd = word & 32'h01FF_001F;
      k = hold_key();
      cmd_status_mask = 32'h0000_0003;
      if (op == OP_WRITE_WAY || op == OP_WRITE_CAM || op == OP_INSERT || op == OP_DELETE) begin
        pending_keys.push_back(k);
        if (sa_last.exists(k) && t - sa_last[k] < window) count(C_DUPLICATES, 0, 8);
      end
      case (op)
        OP_READ_WAY: begin
          way_t e;
          e = ways[index][way];
          set_hold(rebuild_key(e.tag, index[8:0]), e.valid, e.stat, e.age, e.dest);
          cmd_status = status_word(OUT_DONE, 0, 0, 0);
        end
        OP_WRITE_WAY: begin
          key_t old;
          bit had;
          had = ways[index][way].valid;
          old = way_key(index, way);
          ways[index][way] = '{valid: hold_entry[31], stat: hold_entry[24], age: hold_entry[19:16],
                               dest: hold_entry[8:0], tag: k[57:9], known: 1};
          if (had) touch(old, t, NEVER, t);
          touch(rebuild_key(k[57:9], index[8:0]), t, NEVER, t);
          cmd_status = status_word(OUT_DONE, 0, 0, 0);
        end
        OP_READ_CAM: begin
          if (index >= cam_depth) cmd_status = status_word(OUT_RANGE, 0, 0, 0);
          else begin
            cam_t e;
            e = cam[index];
            set_hold(e.key, e.valid, e.stat, e.age, e.dest);
            cmd_status = status_word(OUT_DONE, 0, 0, 0);
          end
        end
        OP_WRITE_CAM: begin
          if (index >= cam_depth) cmd_status = status_word(OUT_RANGE, 0, 0, 0);
          else begin
            key_t old;
            bit had;
            had = cam[index].valid;
            old = cam[index].key;
            cam[index] = '{valid: hold_entry[31], stat: hold_entry[24], age: hold_entry[19:16],
                           dest: hold_entry[8:0], key: k, known: 1};
            if (had) touch(old, t, NEVER, t);
            touch(k, t, NEVER, t);
            cmd_status = status_word(OUT_DONE, 0, 0, 0);
          end
        end
        OP_INSERT: begin
          int loc;
          loc = find_key(k);
          if (loc < 0) begin
            int w;
            int c;
            w = free_way(int'(bucket_of(k)));
            c = free_cam();
            if (w >= 0) loc = w;
            else if (c >= 0) loc = 4 + c;
          end
          if (loc < 0) cmd_status = status_word(OUT_FULL, 0, 0, 0);
          else begin
            write_loc(k, loc, hold_entry[8:0], hold_entry[24], hold_entry[19:16], 1);
            touch(k, t, NEVER, t);
            if (loc < 4) begin
              cmd_status = status_word(OUT_DONE, 0, loc, int'(bucket_of(k)));
              cmd_status_mask = 32'h01FF_001F;
            end else begin
              cmd_status = status_word(OUT_DONE, 1, 0, loc - 4);
              cmd_status_mask = 32'h01FF_0007;
            end
          end
        end
        OP_DELETE: begin
          int loc;
          loc = find_key(k);
          if (loc < 0) cmd_status = status_word(OUT_NOT_FOUND, 0, 0, 0);
          else begin
            if (loc < 4) begin
              ways[bucket_of(k)][loc].valid = 0;
              cmd_status = status_word(OUT_DONE, 0, loc, int'(bucket_of(k)));
              cmd_status_mask = 32'h01FF_001F;
            end else begin
              cam[loc - 4].valid = 0;
              cmd_status = status_word(OUT_DONE, 1, 0, loc - 4);
              cmd_status_mask = 32'h01FF_0007;
            end
            touch(k, t, NEVER, t);
          end
        end
        default: ;
      endcase
      return 1;
    endfunction

    // Take an entry read back from the block into the model
    function void resync_way(int b, int w, bit valid, bit stat, bit [3:0] age, bit [8:0] dest, bit [48:0] tag,
                             real now);
      key_t old;
      bit had;
      had = ways[b][w].valid;
      old = way_key(b, w);
      ways[b][w] = '{valid: valid, stat: stat, age: age, dest: dest, tag: tag, known: 1};
      if (had) touch(old, now, now, now);
      if (valid) touch(rebuild_key(tag, b[8:0]), now, now, now);
    endfunction

    function void resync_cam(int i, bit valid, bit stat, bit [3:0] age, bit [8:0] dest, key_t k, real now);
      key_t old;
      bit had;
      had = cam[i].valid;
      old = cam[i].key;
      cam[i] = '{valid: valid, stat: stat, age: age, dest: dest, key: k, known: 1};
      if (had) touch(old, now, now, now);
      if (valid) touch(k, now, now, now);
    endfunction

    // Expected read value and checked bits of a plain register, counters and tables excluded
    function bit reg_expect(bit [15:0] addr, output bit [31:0] value, output bit [31:0] mask);
      mask = 32'hFFFF_FFFF;
      value = 0;
      case (addr)
        A_ID: value = ID_VALUE;
        A_CTRL: value = ctrl & 32'h3;
        A_PW_BASE: value = {12'b0, pw_base};
        A_SWEEP_STEP: value = {16'b0, sweep_step};
        A_AGE_MAX: value = {28'b0, age_max};
        A_STATUS: mask = 32'hFFFF_FFFE;
        A_PARAM: value = cam_depth;
        A_HOLD_MAC_LO: value = hold_lo;
        A_HOLD_MAC_HI: value = hold_hi & 32'h03FF_FFFF;
        A_HOLD_ENTRY: value = hold_entry & 32'h810F_01FF;
        A_CMD: value = cmd;
        A_CMD_STATUS: begin
          value = cmd_status;
          mask = cmd_status_mask;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // Apply a register write; returns 0 when the address takes no write
    function bit reg_write(bit [15:0] addr, bit [31:0] data);
      case (addr)
        A_CTRL: ctrl = data & 32'h3;
        A_PW_BASE: pw_base = data[19:0];
        A_SWEEP_STEP: sweep_step = data[15:0];
        A_AGE_MAX: age_max = data[3:0];
        A_HOLD_MAC_LO: hold_lo = data;
        A_HOLD_MAC_HI: hold_hi = data & 32'h03FF_FFFF;
        A_HOLD_ENTRY: hold_entry = data & 32'h810F_01FF;
        default: return 0;
      endcase
      return 1;
    endfunction

    // Number of valid entries, and of valid non-static ones
    function int occupancy(bit nonstatic_only);
      int n;
      n = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++)
          if (ways[b][w].valid && !(nonstatic_only && ways[b][w].stat)) n++;
      for (int i = 0; i < cam_depth; i++) if (cam[i].valid && !(nonstatic_only && cam[i].stat)) n++;
      return n;
    endfunction
  endclass

endpackage
