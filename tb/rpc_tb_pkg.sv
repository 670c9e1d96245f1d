// ===========================================================================
// rpc_tb_pkg.sv : shared state and reference model of the testbench
// ===========================================================================

`timescale 1ns/1ps

package rpc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string   test_name;
  int      seed;
  real     period_ns;
  real     clk_period_ns;
  int      errors;
  int      error_limit;
  bit      start_flag;
  bit      test_done;
  bit      final_flush;
  longint  watchdog_cycles;
  bit      trace_axi;
  int      repeats[string];
  bit      trace_ports;

  longint  cycle;
  longint  ring_cycle;
  event    core_tick;
  event    ring_tick;

  // reset and power inputs of the design
  logic    ctl_rst_n;
  logic    ctl_ring_rst_n;
  logic    ctl_pwr_off_req;
  logic    ctl_pwr_bank_good;
  bit      core_ever_reset;
  bit      ring_ever_reset;
  longint  core_rst_edge;
  longint  core_rel_edge;
  longint  ring_rst_edge;
  longint  ring_rel_edge;
  bit      ring_rst_at_edge;
  bit      ring_rst_first_edge;
  int      ring_rst_edges;

  // req_ready may not be high at edges in [ready_forbid_from, ready_allow_from)
  longint  ready_forbid_from;
  longint  ready_allow_from;
  logic [3:0] ready_now;
  logic       ack_now;

  // Outputs are judged once a reset has been held for its minimum length.
  function automatic bit core_judged();
    if (!core_ever_reset)
      return 0;
    if (!ctl_rst_n && cycle < core_rst_edge + 8)
      return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  function automatic void finish_run();
    foreach (repeats[rule])
      if (repeats[rule] > 1)
        $display("rule %s broken %0d times", rule, repeats[rule]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  // A rule broken again and again is reported once and counted, so that it hides no other check.
  function automatic void fail_once(string rule, string message);
    if (!repeats.exists(rule)) begin
      repeats[rule] = 0;
      fail(message);
    end
    repeats[rule]++;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator so that a run repeats from +seed alone.
  bit [63:0] random_state;

  function automatic void random_seed(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, value};
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic bit [31:0] urand();
    bit [63:0] x;
    x = random_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low)
      return low;
    return low + int'(urand() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return urand() % 100 < percent;
  endfunction

  function automatic bit [127:0] rand128();
    return {urand(), urand(), urand(), urand()};
  endfunction

  // ---------------------------------------------------------------------------
  // Address fields
  // ---------------------------------------------------------------------------

  typedef bit [33:0] line_t;
  typedef bit [35:0] beat_t;
  typedef bit [8:0]  setkey_t;

  function automatic bit [39:0] make_addr(bit [24:0] tag, bit [5:0] set, bit [2:0] bank, bit [1:0] beat);
    return {tag, set, bank, beat, 4'h0};
  endfunction

  function automatic line_t line_of(bit [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic beat_t beat_of(bit [39:0] addr);
    return addr[39:4];
  endfunction

  function automatic int bank_of(bit [39:0] addr);
    return int'(addr[8:6]);
  endfunction

  function automatic setkey_t setkey_of_line(line_t line);
    return {line[2:0], line[8:3]};
  endfunction

  function automatic bit [39:0] line_addr(line_t line, int beat);
    return {line, 2'(beat), 4'h0};
  endfunction

  function automatic line_t make_line(bit [24:0] tag, bit [5:0] set, bit [2:0] bank);
    return {tag, set, bank};
  endfunction

  // ---------------------------------------------------------------------------
  // L2 memory
  // ---------------------------------------------------------------------------

  // Word w of the beat at byte address A starts as (A/16)*2654435761 + w*2246822519.
  function automatic bit [127:0] l2_initial(beat_t beat);
    bit [127:0] value;
    bit [63:0]  product;
    for (int w = 0; w < 4; w++) begin
      product = {28'h0, beat} * 64'd2654435761 + 64'(w) * 64'd2246822519;
      value[32*w +: 32] = product[31:0];
    end
    return value;
  endfunction

  bit [127:0] l2_mem[beat_t];
  bit         l2_poison[beat_t];
  bit [1:0]   l2_rresp[beat_t];
  bit [1:0]   l2_bresp[line_t];
  int         l2_r_delay[line_t];
  int         l2_b_delay[line_t];

  function automatic bit [127:0] l2_data(beat_t beat);
    if (l2_mem.exists(beat))
      return l2_mem[beat];
    return l2_initial(beat);
  endfunction

  function automatic bit l2_bad(beat_t beat);
    bit bad;
    bad = 0;
    if (l2_poison.exists(beat) && l2_poison[beat])
      bad = 1;
    if (l2_rresp.exists(beat) && l2_rresp[beat] != 2'b00)
      bad = 1;
    return bad;
  endfunction

  // channel timing of the model
  int l2_ar_stall_pct;
  int l2_aw_stall_pct;
  int l2_w_stall_pct;
  int l2_r_gap_pct;
  int l2_r_min;
  int l2_r_max;
  int l2_b_min;
  int l2_b_max;

  // ---------------------------------------------------------------------------
  // L2 traffic seen
  // ---------------------------------------------------------------------------

  typedef struct {
    longint   at;
    line_t    line;
    bit [4:0] id;
  } axi_event_t;

  axi_event_t ar_log[$];
  axi_event_t aw_log[$];
  int         l2_reads_open;
  int         l2_writes_open;
  bit         axi_quiet_check;

  function automatic int count_ar(line_t line, longint since);
    int count;
    count = 0;
    foreach (ar_log[i])
      if (ar_log[i].line == line && ar_log[i].at >= since)
        count++;
    return count;
  endfunction

  function automatic int count_aw(line_t line, longint since);
    int count;
    count = 0;
    foreach (aw_log[i])
      if (aw_log[i].line == line && aw_log[i].at >= since)
        count++;
    return count;
  endfunction

  function automatic int count_ar_all(longint since);
    int count;
    count = 0;
    foreach (ar_log[i])
      if (ar_log[i].at >= since)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of the memory
  // ---------------------------------------------------------------------------

  typedef enum int {V_GOOD, V_POISON, V_DOUBLE, V_MAYBE} vstate_t;

  // One value of a beat, as left by one write or by the L2.
  class beat_value;
    bit [127:0] data;
    bit [127:0] alt;
    bit         alt_valid;
    vstate_t    state;
    bit         learned;
    bit         base;
    int         port;
    longint     accepted_at;
    longint     answered_at;
  endclass

  beat_value history[beat_t][$];
  int        beat_busy[beat_t];

  function automatic beat_value base_value(beat_t beat);
    beat_value v;
    v = new;
    v.data = l2_data(beat);
    v.state = l2_bad(beat) ? V_POISON : V_GOOD;
    v.base = 1;
    v.learned = 1;
    v.port = -1;
    v.accepted_at = -1;
    v.answered_at = -1;
    return v;
  endfunction

  function automatic void ensure_base(beat_t beat);
    if (!history.exists(beat) || history[beat].size() == 0)
      history[beat].push_back(base_value(beat));
  endfunction

  // x took effect before y for certain
  function automatic bit value_before(beat_value x, beat_value y);
    if (x.base)
      return 1;
    if (y.base)
      return 0;
    if (x.port == y.port)
      return x.accepted_at < y.accepted_at;
    if (x.accepted_at < y.accepted_at - 3)
      return 1;
    if (x.answered_at >= 0 && x.answered_at <= y.accepted_at)
      return 1;
    return 0;
  endfunction

  function automatic bit value_before_request(beat_value x, int port, longint accepted_at);
    if (x.base)
      return 1;
    if (x.port == port)
      return x.accepted_at < accepted_at;
    if (x.accepted_at < accepted_at - 3)
      return 1;
    if (x.answered_at >= 0 && x.answered_at <= accepted_at)
      return 1;
    return 0;
  endfunction

  function automatic bit request_before_value(int port, longint accepted_at, longint answered_at, beat_value y);
    if (y.base)
      return 0;
    if (y.port == port)
      return accepted_at < y.accepted_at;
    if (accepted_at < y.accepted_at - 3)
      return 1;
    if (answered_at >= 0 && answered_at <= y.accepted_at)
      return 1;
    return 0;
  endfunction

  function automatic bit double_pattern(bit [127:0] seen, bit [127:0] good);
    return $countones(seen[31:0] ^ good[31:0]) == 2 && seen[127:32] == good[127:32];
  endfunction

  // Does a read response match this value?  Learns the bits of an injected error.
  function automatic bit value_matches_read(beat_value v, bit [127:0] data, bit err, bit learn);
    bit ok;
    ok = 0;
    case (v.state)
      V_GOOD:
        ok = !err && data == v.data;
      V_POISON:
        ok = err && (data == v.data || (v.alt_valid && data == v.alt));
      V_DOUBLE:
        if (v.learned)
          ok = err && (data == v.data || (v.alt_valid && data == v.alt));
        else
          ok = err && double_pattern(data, v.data);
      V_MAYBE:
        ok = (!err && data == v.data) || (err && double_pattern(data, v.data));
    endcase
    if (ok && learn) begin
      if (v.state == V_DOUBLE && !v.learned) begin
        v.data = data;
        v.learned = 1;
      end
      if (v.state == V_MAYBE) begin
        v.state = err ? V_DOUBLE : V_GOOD;
        v.data = data;
        v.learned = 1;
      end
    end
    return ok;
  endfunction

  // Does a write-back beat match this value?  A bad beat must carry WUSER.
  function automatic bit value_matches_write(beat_value v, bit [127:0] data, bit user, bit learn);
    bit ok;
    ok = 0;
    case (v.state)
      V_GOOD:
        ok = !user && data == v.data;
      V_POISON, V_DOUBLE:
        ok = user;
      V_MAYBE:
        ok = user || data == v.data;
    endcase
    if (ok && learn && user) begin
      v.alt = v.data;
      v.alt_valid = v.state != V_MAYBE || v.learned;
      v.state = V_POISON;
      v.data = data;
      v.learned = 1;
    end
    if (ok && learn && !user && v.state == V_MAYBE) begin
      v.state = V_GOOD;
      v.learned = 1;
    end
    return ok;
  endfunction

  function automatic string value_text(beat_value v);
    return $sformatf("%s %h%s", v.state.name(), v.data, v.base ? " (L2)" : $sformatf(" (port %0d at %0d)", v.port, v.accepted_at));
  endfunction

  // Keep only the values that a later request can still see.
  function automatic void prune(beat_t beat);
    beat_value keep[$];
    bit      superseded;
    if (!history.exists(beat))
      return;
    if (beat_busy.exists(beat) && beat_busy[beat] != 0)
      return;
    foreach (history[beat][i]) begin
      superseded = 0;
      foreach (history[beat][j])
        if (i != j && history[beat][j].answered_at >= 0 && value_before(history[beat][i], history[beat][j]))
          superseded = 1;
      if (!superseded)
        keep.push_back(history[beat][i]);
    end
    history[beat] = keep;
  endfunction

  // After a request that saw the settled value, drop the candidates it ruled out.
  function automatic void resolve(beat_t beat, beat_value candidates[$], beat_value matched[$]);
    beat_value keep[$];
    bit      drop;
    foreach (history[beat][i]) begin
      drop = 0;
      foreach (candidates[j])
        if (history[beat][i] == candidates[j])
          drop = 1;
      foreach (matched[j])
        if (history[beat][i] == matched[j])
          drop = 0;
      if (!drop)
        keep.push_back(history[beat][i]);
    end
    if (keep.size() != 0)
      history[beat] = keep;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  class request;
    int         seq;
    int         port;
    bit         write;
    bit [39:0]  addr;
    bit [127:0] wdata;
    int         id;
    longint     issue_edge;
    bit         accepted;
    bit         done;
    bit         dropped;
    longint     accept_edge;
    longint     answer_edge;
    longint     answer_ring_edge;
    bit         rsp_err;
    bit [127:0] rsp_data;
    bit         certain;
    bit         exact5;
    bit         tagerr;
    beat_value  value;
    bit         window;
    bit         random;
    bit         late;
    bit         at_once;
  endclass

  int     req_seq;
  request port_q[4][$];
  request presented[4];
  request out_tab[4][64];
  bit     id_used[4][64];
  int     outstanding;
  request line_out[line_t][$];
  request pending_cert[$];

  function automatic request new_req(int port, bit write, bit [39:0] addr, bit [127:0] data, longint issue_edge);
    request r;
    r = new;
    r.seq = req_seq++;
    r.port = port;
    r.write = write;
    r.addr = addr;
    r.wdata = write ? data : 128'h0;
    r.id = -1;
    r.issue_edge = issue_edge;
    return r;
  endfunction

  // Queue a request; it is presented at the first cycle at or after issue_edge.
  function automatic request send(int port, bit write, bit [39:0] addr, bit [127:0] data = 128'h0, longint issue_edge = -1);
    request r;
    r = new_req(port, write, addr, data, issue_edge < 0 ? cycle + 1 : issue_edge);
    port_q[port].push_back(r);
    return r;
  endfunction

  function automatic int alloc_id(int port);
    int start;
    int id;
    start = urange(0, 63);
    for (int i = 0; i < 64; i++) begin
      id = (start + i) % 64;
      if (!id_used[port][id]) begin
        id_used[port][id] = 1;
        return id;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  bit    gen_random[4];
  line_t pool[$];
  int    gen_write_pct;
  int    gen_idle_pct;
  int    gen_bank_lock;

  // Another port holds a request on this beat that the new one would race.
  function automatic bit conflict(int port, beat_t beat, bit write);
    line_t line;
    line = beat[35:2];
    for (int q = 0; q < 4; q++)
      if (q != port && presented[q] != null && beat_of(presented[q].addr) == beat && (write || presented[q].write))
        return 1;
    if (line_out.exists(line))
      foreach (line_out[line][i])
        if (line_out[line][i].port != port && beat_of(line_out[line][i].addr) == beat && (write || line_out[line][i].write))
          return 1;
    return 0;
  endfunction

  function automatic request random_req(int port);
    request     r;
    line_t      line;
    bit [1:0]   beat;
    bit         write;
    bit [39:0]  addr;
    if (pool.size() == 0 || chance(gen_idle_pct))
      return null;
    for (int attempt = 0; attempt < 4; attempt++) begin
      line = pool[urange(0, pool.size() - 1)];
      if (gen_bank_lock >= 0)
        line[2:0] = 3'(gen_bank_lock);
      beat = 2'(urand());
      write = chance(gen_write_pct);
      addr = {line, beat, 4'(urand())};
      if (conflict(port, beat_of(addr), write))
        continue;
      r = new_req(port, write, addr, rand128(), cycle);
      r.random = 1;
      return r;
    end
    return null;
  endfunction

  function automatic request next_request(int port);
    request r;
    int     id;
    r = null;
    if (gen_random[port])
      r = random_req(port);
    else if (port_q[port].size() != 0 && port_q[port][0].issue_edge <= cycle)
      r = port_q[port][0];
    if (r == null)
      return null;
    id = alloc_id(port);
    if (id < 0)
      return null;
    if (!r.random)
      void'(port_q[port].pop_front());
    r.id = id;
    return r;
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (port_q[p].size() != 0 || presented[p] != null || gen_random[p])
        return 0;
    return outstanding == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Residency and hit bound
  // ---------------------------------------------------------------------------

  longint  fill_edge[line_t];
  line_t   set_lines[setkey_t][$];
  longint  tagerr_from[setkey_t];
  int      inject_next[8];
  bit [127:0] inject_flip[8];
  request  bank_acc[8][$];

  // A write of INJECT with arm set replaces any injection not yet written, so
  // the model holds one at most.
  function automatic void model_inject(int bank, int effect, bit [127:0] flip = 128'h0);
    for (int b = 0; b < 8; b++)
      inject_next[b] = 0;
    inject_next[bank] = effect;
    inject_flip[bank] = flip;
  endfunction

  // Every write-back needs a write of its own since the line was last clean.
  int      line_writes[line_t];
  int      line_wbs[line_t];

  // A flush writes back each dirty line of the bank once more, and no later
  // write-back is due without a new write.
  function automatic void settle_bank_counts(int bank);
    line_t lines[$];
    foreach (line_writes[line])
      if (int'(line[2:0]) == bank)
        lines.push_back(line);
    foreach (lines[i]) begin
      if (!line_wbs.exists(lines[i]))
        line_wbs[lines[i]] = 0;
      line_writes[lines[i]] = line_writes[lines[i]] > line_wbs[lines[i]] ? line_wbs[lines[i]] + 1 : line_wbs[lines[i]];
    end
  endfunction

  function automatic void clean_counts();
    line_writes.delete();
    line_wbs.delete();
  endfunction

  function automatic void forget_bank_residency(int bank);
    line_t lines[$];
    setkey_t keys[$];
    foreach (fill_edge[line])
      if (int'(line[2:0]) == bank)
        lines.push_back(line);
    foreach (lines[i])
      fill_edge.delete(lines[i]);
    foreach (set_lines[key])
      if (int'(key[8:6]) == bank)
        keys.push_back(key);
    foreach (keys[i])
      set_lines.delete(keys[i]);
    keys.delete();
    foreach (tagerr_from[key])
      if (int'(key[8:6]) == bank)
        keys.push_back(key);
    foreach (keys[i])
      tagerr_from.delete(keys[i]);
  endfunction

  function automatic void forget_residency();
    for (int b = 0; b < 8; b++)
      forget_bank_residency(b);
  endfunction

  // The walk lost whatever a way with bad tag parity held.
  function automatic void forget_line(line_t line);
    for (int b = 0; b < 4; b++) begin
      history.delete({line, 2'(b)});
      beat_busy.delete({line, 2'(b)});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Victim choice of one set without hints
  // ---------------------------------------------------------------------------

  // The tree of Ancud-RPC Bank, section 4.1: bit 0 points to ways 2 and 3 when
  // set, bit 1 to way 1 and bit 2 to way 3. Free ways go before valid ones.
  class set_model;
    line_t    lines[4];
    bit       valid[4];
    bit       dirty[4];
    bit [2:0] lru;

    function new();
      for (int w = 0; w < 4; w++) begin
        valid[w] = 0;
        dirty[w] = 0;
      end
      lru = 0;
    endfunction

    function int find(line_t line);
      for (int w = 0; w < 4; w++)
        if (valid[w] && lines[w] == line)
          return w;
      return -1;
    endfunction

    function void touch(int way);
      lru[0] = !way[1];
      if (way[1])
        lru[2] = !way[0];
      else
        lru[1] = !way[0];
    endfunction

    // Follow each bit unless its side holds no way of the group.
    function int pick(bit [3:0] group);
      bit upper;
      int way;
      upper = lru[0];
      if (upper && group[3:2] == 0)
        upper = 0;
      if (!upper && group[1:0] == 0)
        upper = 1;
      if (upper) begin
        way = lru[2] ? 3 : 2;
        if (!group[way])
          way = way == 3 ? 2 : 3;
      end
      else begin
        way = lru[1] ? 1 : 0;
        if (!group[way])
          way = 1 - way;
      end
      return way;
    endfunction

    function int victim();
      bit [3:0] free;
      for (int w = 0; w < 4; w++)
        free[w] = !valid[w];
      return pick(free != 0 ? free : 4'hF);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------

  longint total_reads;
  longint total_writes;
  longint total_certain;
  longint total_max_hit_latency;
  longint total_ar;
  longint total_aw;
  longint total_r_beats;
  longint total_w_beats;
  longint total_hints;
  longint total_walks;
  longint window_reads;
  longint window_first;
  longint window_last;

  // ---------------------------------------------------------------------------
  // Core reset seen by the reference model
  // ---------------------------------------------------------------------------

  // Accepted requests are lost and dirty lines with them, so the L2 is the truth again.
  function automatic void model_core_reset();
    for (int p = 0; p < 4; p++)
      for (int id = 0; id < 64; id++) begin
        if (out_tab[p][id] != null) begin
          out_tab[p][id].dropped = 1;
          out_tab[p][id] = null;
          id_used[p][id] = 0;
        end
      end
    outstanding = 0;
    line_out.delete();
    pending_cert.delete();
    history.delete();
    beat_busy.delete();
    forget_residency();
    for (int b = 0; b < 8; b++) begin
      inject_next[b] = 0;
      bank_acc[b].delete();
    end
    clean_counts();
  endfunction

  // At pwr_off_ack every dirty value must be in the L2.
  function automatic void check_l2_against_model();
    int      checked;
    bit      found;
    beat_value matched[$];
    checked = 0;
    foreach (history[beat]) begin
      if (beat_busy.exists(beat) && beat_busy[beat] != 0) begin
        fail($sformatf("beat %h still has requests at power-down", beat));
        continue;
      end
      prune(beat);
      matched.delete();
      foreach (history[beat][i]) begin
        found = 0;
        case (history[beat][i].state)
          V_GOOD:
            found = !l2_bad(beat) && l2_data(beat) == history[beat][i].data;
          V_POISON:
            found = l2_bad(beat) && (l2_data(beat) == history[beat][i].data || (history[beat][i].alt_valid && l2_data(beat) == history[beat][i].alt));
          default:
            found = 0;
        endcase
        if (found)
          matched.push_back(history[beat][i]);
      end
      // After a loss the L2 is the truth, so that one lost beat is reported once.
      if (matched.size() == 0) begin
        fail($sformatf("after the flush the L2 holds %s%h at beat address %h, expected %s", l2_bad(beat) ? "poisoned " : "", l2_data(beat), {beat, 4'h0}, value_text(history[beat][0])));
        history[beat].delete();
        history[beat].push_back(base_value(beat));
      end
      else
        resolve(beat, history[beat], matched);
      checked++;
    end
    note($sformatf("flush check: %0d beats agree with the L2", checked));
  endfunction

  // ---------------------------------------------------------------------------
  // Hints
  // ---------------------------------------------------------------------------

  typedef struct {
    line_t  line;
    longint issue_edge;
  } hint_t;

  hint_t  hint_q[$];
  bit     hint_random;
  int     hint_pct;
  int     hints_accepted;
  longint hint_last_edge;
  bit     hint_full_seen;

  function automatic void send_hint(line_t line, longint issue_edge = -1);
    hint_t h;
    h.line = line;
    h.issue_edge = issue_edge < 0 ? cycle + 1 : issue_edge;
    hint_q.push_back(h);
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam bit [7:0] R_ID          = 8'h00;
  localparam bit [7:0] R_STATUS      = 8'h01;
  localparam bit [7:0] R_BIST_CTRL   = 8'h02;
  localparam bit [7:0] R_ERR_STATUS  = 8'h03;
  localparam bit [7:0] R_ERR_ADDR_LO = 8'h04;
  localparam bit [7:0] R_ERR_ADDR_HI = 8'h05;
  localparam bit [7:0] R_CORR_COUNT  = 8'h06;
  localparam bit [7:0] R_INJECT      = 8'h07;
  localparam bit [7:0] R_TAG_ERR     = 8'h08;
  localparam bit [7:0] R_BIST_RESULT = 8'h10;

  localparam int PS_OFF   = 0;
  localparam int PS_RESET = 1;
  localparam int PS_WALK  = 2;
  localparam int PS_READY = 3;
  localparam int PS_DRAIN = 4;
  localparam int PS_FLUSH = 5;
  localparam int PS_BIST  = 6;

  typedef struct {
    int        seq;
    bit        write;
    bit [7:0]  addr;
    bit [31:0] data;
    longint    at_edge;
  } ring_cmd_t;

  ring_cmd_t ring_q[$];
  int        ring_seq;
  bit        ring_background;
  bit        ring_res_done[int];
  bit        ring_res_dropped[int];
  bit [31:0] ring_res_data[int];
  longint    ring_res_edge[int];
  real       ring_sent_at[int];
  longint    ring_exec_edge[int];

  function automatic bit mapped(bit [7:0] addr);
    return addr <= 8'h08 || (addr >= 8'h10 && addr <= 8'h17);
  endfunction

  // A command with at_edge waits in the queue until the ring_clk edge of that
  // number can execute it.
  function automatic int ring_post(bit write, bit [7:0] addr, bit [31:0] data, longint at_edge = -1);
    ring_cmd_t c;
    c.seq = ring_seq++;
    c.write = write;
    c.addr = addr;
    c.data = data;
    c.at_edge = at_edge;
    ring_q.push_back(c);
    return c.seq;
  endfunction

  // ---------------------------------------------------------------------------
  // Timed helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_req(request r, int limit = 20000);
    int waited;
    waited = 0;
    while (!r.done && !r.dropped) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d request %s %h accepted=%0d not answered in %0d cycles", r.port, r.write ? "write" : "read", r.addr, r.accepted, limit));
        return;
      end
    end
  endtask

  task automatic wait_all(request list[$], int limit = 20000);
    foreach (list[i])
      wait_req(list[i], limit);
  endtask

  // Wait until no request, L2 transfer or hint is in flight. With nothing left to do and
  // the banks up, no stop has a cause, so every port must be ready within a few cycles.
  task automatic drain(int limit = 40000, int settle = 0);
    int waited;
    waited = 0;
    while (!(ports_idle() && l2_reads_open == 0 && l2_writes_open == 0 && hint_q.size() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain in %0d cycles: %0d requests open, %0d reads and %0d writes on the L2", limit, outstanding, l2_reads_open, l2_writes_open));
        return;
      end
    end
    waited = 0;
    while (ready_now != 4'hF && !ack_now && ctl_pwr_off_req !== 1'b1 && waited < 40) begin
      @(core_tick);
      waited++;
    end
    if (ready_now != 4'hF && !ack_now && ctl_pwr_off_req !== 1'b1)
      fail($sformatf("req_ready is %b with nothing open", ready_now));
    wait_cycles(settle);
  endtask

  task automatic ring_result(int seq, output bit [31:0] value, output bit ok);
    int waited;
    waited = 0;
    while (!ring_res_done.exists(seq)) begin
      @(ring_tick);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring access %0d never completed", seq));
        value = 0;
        ok = 0;
        return;
      end
    end
    ok = !ring_res_dropped[seq];
    value = ring_res_data[seq];
  endtask

  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] data, output bit [31:0] value, output bit ok);
    ring_result(ring_post(write, addr, data), value, ok);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] value);
    bit ok;
    ring_access(0, addr, 0, value, ok);
    if (!ok)
      fail($sformatf("ring read of %h dropped outside a ring reset", addr));
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] value;
    bit        ok;
    ring_access(1, addr, data, value, ok);
    if (!ok)
      fail($sformatf("ring write of %h dropped outside a ring reset", addr));
  endtask

  // A ring write executed at a given ring_clk edge, which must not have passed.
  task automatic ring_check_at(int seq, bit [7:0] addr, longint at_edge);
    bit [31:0] value;
    bit        ok;
    ring_result(seq, value, ok);
    if (!ok)
      fail($sformatf("ring write of %h dropped outside a ring reset", addr));
    else if (ring_exec_edge[seq] != at_edge)
      fail($sformatf("ring write of %h executed at ring edge %0d, not at %0d", addr, ring_exec_edge[seq], at_edge));
  endtask

  task automatic ring_write_at(bit [7:0] addr, bit [31:0] data, longint at_edge);
    ring_check_at(ring_post(1, addr, data, at_edge), addr, at_edge);
  endtask

  // Two writes of one register, the second executed exactly spacing ring_clk
  // edges after the first. The first goes at the given edge, or as soon as it can.
  task automatic ring_write_pair(bit [7:0] addr, bit [31:0] first, bit [31:0] second, int spacing, longint at = -1);
    int seq;
    if (at < 0)
      at = ring_cycle + 2;
    seq = ring_post(1, addr, first, at);
    ring_write_at(addr, second, at + spacing);
    ring_check_at(seq, addr, at);
  endtask

  // Status fields are refreshed every few ring cycles, so poll for a while.
  task automatic ring_expect(bit [7:0] addr, bit [31:0] mask, bit [31:0] expected, string what, int polls = 12);
    bit [31:0] value;
    for (int i = 0; i < polls; i++) begin
      ring_read(addr, value);
      if ((value & mask) == (expected & mask))
        return;
    end
    fail($sformatf("%s: ring register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!(ready_now == 4'hF)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("req_ready not high on every port after %0d cycles", limit));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed scenarios
  // ---------------------------------------------------------------------------

  bit [24:0] tag_base;
  int        tag_count;
  bit        set_taken[setkey_t];

  // Each call gives a tag used nowhere else in the run.
  function automatic bit [24:0] new_tag();
    tag_count++;
    return tag_base + 25'(tag_count * 977);
  endfunction

  // A set of the bank that no scenario has used yet.
  function automatic bit [5:0] fresh_set(int bank);
    int s;
    for (int i = 0; i < 64; i++) begin
      s = urange(0, 63);
      if (!set_taken.exists({3'(bank), 6'(s)})) begin
        set_taken[{3'(bank), 6'(s)}] = 1;
        return 6'(s);
      end
    end
    for (s = 0; s < 64; s++)
      if (!set_taken.exists({3'(bank), 6'(s)})) begin
        set_taken[{3'(bank), 6'(s)}] = 1;
        return 6'(s);
      end
    fail($sformatf("bank %0d has no unused set left", bank));
    return 0;
  endfunction

  function automatic line_t fresh_line(int bank, bit [5:0] set);
    return make_line(new_tag(), set, 3'(bank));
  endfunction

  task automatic access(int port, bit write, bit [39:0] addr, bit [127:0] data, output request r);
    r = send(port, write, addr, data);
    wait_req(r);
  endtask

  // Bring lines in with one read each, and dirty them if asked.
  task automatic fill_lines(line_t lines[$], bit dirty);
    request list[$];
    foreach (lines[i])
      list.push_back(send(i % 4, 0, line_addr(lines[i], urange(0, 3))));
    wait_all(list);
    list.delete();
    if (dirty) begin
      foreach (lines[i])
        list.push_back(send((i + 1) % 4, 1, line_addr(lines[i], urange(0, 3)), rand128()));
      wait_all(list);
    end
  endtask

  // Hints take a maintenance slot of their bank; an idle bank gives one within a few cycles.
  task automatic hint_lines(line_t lines[$], int settle = 64);
    int target;
    int waited;
    target = hints_accepted + lines.size();
    foreach (lines[i])
      send_hint(lines[i]);
    waited = 0;
    while (hints_accepted < target) begin
      @(core_tick);
      waited++;
      if (waited > 2000) begin
        fail("hints not accepted");
        return;
      end
    end
    wait_cycles(settle);
  endtask

  // A pool of lines for random traffic: five share one set of each bank, so that lines are evicted.
  task automatic make_pool(int lines_per_bank);
    bit [5:0] set;
    pool.delete();
    for (int b = 0; b < 8; b++) begin
      set = fresh_set(b);
      for (int i = 0; i < lines_per_bank; i++)
        pool.push_back(fresh_line(b, i < 5 ? set : fresh_set(b)));
    end
  endtask

  function automatic void traffic(bit on);
    for (int p = 0; p < 4; p++)
      gen_random[p] = on;
    hint_random = on;
  endfunction

  // The lines that were written back since a point in time.
  function automatic void written_back(longint since, output line_t lines[$]);
    lines.delete();
    foreach (aw_log[i])
      if (aw_log[i].at >= since)
        lines.push_back(aw_log[i].line);
  endfunction

  // Four dirty lines of one set with all but one hinted: a miss in the set must write back
  // that one, and the hinted ones stay.
  task automatic forced_victim_check(line_t lines[$], int keep, line_t other, string what);
    line_t  hinted[$];
    line_t  taken[$];
    longint since;
    request r;
    fill_lines(lines, 1);
    foreach (lines[i])
      if (i != keep)
        hinted.push_back(lines[i]);
    hint_lines(hinted);
    drain();
    since = cycle;
    access(0, 0, line_addr(other, 0), 0, r);
    drain();
    written_back(since, taken);
    if (taken.size() != 1 || taken[0] != lines[keep])
      fail($sformatf("%s: the miss wrote back %0d lines, not just the unhinted %h", what, taken.size(), {lines[keep], 6'h0}));
    foreach (hinted[i])
      access(i % 4, 0, line_addr(hinted[i], 1), 0, r);
    foreach (hinted[i])
      if (count_ar(hinted[i], since) != 0)
        fail($sformatf("%s: hinted line %h was evicted", what, {hinted[i], 6'h0}));
  endtask

  // ---------------------------------------------------------------------------
  // Reset and power sequences
  // ---------------------------------------------------------------------------

  task automatic assert_core_reset();
    ctl_rst_n = 0;
    core_rst_edge = cycle;
    core_ever_reset = 1;
    ready_forbid_from = cycle + 8;
    ready_allow_from = 64'h7FFF_FFFF_FFFF_FFFF;
    model_core_reset();
    hints_accepted = 0;
  endtask

  task automatic release_core_reset();
    ctl_rst_n = 1;
    core_rel_edge = cycle;
    // The banks run 16 cycles under reset and walk 64 sets before any port is ready.
    ready_allow_from = cycle + 64;
    total_walks++;
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    wait_cycles(length);
    release_core_reset();
  endtask

  // A reset of exactly its length in time, from any phase of the clock.
  task automatic timed_core_reset(int length);
    assert_core_reset();
    #(real'(length) * clk_period_ns);
    release_core_reset();
  endtask

  task automatic timed_ring_reset(int length);
    assert_ring_reset();
    #(real'(length) * 10.0);
    release_ring_reset();
  endtask

  task automatic random_phase(real period);
    #(real'(urange(5, 95)) / 100.0 * period);
  endtask

  // Wait until a command is on the ring, then for a time after the edge that executes it.
  task automatic after_ring_edge(int seq, real delay);
    while (!ring_sent_at.exists(seq))
      @(ring_tick);
    if (ring_sent_at[seq] + 5.0 + delay > $realtime)
      #(ring_sent_at[seq] + 5.0 + delay - $realtime);
  endtask

  task automatic assert_ring_reset();
    ctl_ring_rst_n = 0;
    ring_rst_edge = ring_cycle;
  endtask

  task automatic release_ring_reset();
    ctl_ring_rst_n = 1;
    ring_rel_edge = ring_cycle;
  endtask

  task automatic ring_reset(int length);
    assert_ring_reset();
    wait_ring(length);
    release_ring_reset();
  endtask

  // Reset both domains, wait for the walk, and start checking.
  task automatic startup(int core_length = 12, int ring_length = 5);
    fork
      core_reset(core_length);
      ring_reset(ring_length);
    join
    wait_ready();
  endtask

  // Power-down: flush, clamp and acknowledge; then every dirty value must be in the L2.
  task automatic power_down(bit check = 1, int limit = 60000);
    int waited;
    random_phase(clk_period_ns);
    ctl_pwr_off_req = 1;
    ready_forbid_from = cycle + 16;
    ready_allow_from = 64'h7FFF_FFFF_FFFF_FFFF;
    waited = 0;
    while (!ack_now) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail("pwr_off_ack did not rise");
        return;
      end
    end
    if (outstanding != 0)
      fail($sformatf("pwr_off_ack with %0d requests unanswered", outstanding));
    if (l2_reads_open != 0 || l2_writes_open != 0)
      fail($sformatf("pwr_off_ack with %0d reads and %0d writes open on the L2", l2_reads_open, l2_writes_open));
    if (check)
      check_l2_against_model();
    forget_residency();
    clean_counts();
    axi_quiet_check = 1;
  endtask

  task automatic power_up(int good_delay = 0);
    int waited;
    random_phase(clk_period_ns);
    ctl_pwr_off_req = 0;
    wait_cycles(good_delay);
    random_phase(clk_period_ns);
    ctl_pwr_bank_good = 1;
    ready_allow_from = cycle + 64;
    waited = 0;
    while (ack_now) begin
      @(core_tick);
      waited++;
      if (waited > 200) begin
        fail("pwr_off_ack did not fall at power-up");
        break;
      end
    end
    axi_quiet_check = 0;
    total_walks++;
    wait_ready();
  endtask

endpackage
