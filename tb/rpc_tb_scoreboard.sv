// ===========================================================================
// rpc_tb_scoreboard.sv : response, ordering and hit-bound checks
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_scoreboard
  import rpc_tb_pkg::*;
(
  input logic         clk,
  input logic [3:0]   req_valid,
  input logic [3:0]   req_ready,
  input logic [3:0]   req_write,
  input logic [39:0]  req_addr [4],
  input logic [127:0] req_wdata [4],
  input logic [5:0]   req_id [4],
  input logic [3:0]   rsp_valid,
  input logic [3:0]   rsp_write,
  input logic [5:0]   rsp_id [4],
  input logic [127:0] rsp_data [4],
  input logic [3:0]   rsp_err,
  input logic         arvalid,
  input logic         arready,
  input logic [4:0]   arid,
  input logic [39:0]  araddr,
  input logic         rvalid,
  input logic         rready,
  input logic [4:0]   rid,
  input logic         rlast,
  input logic         awvalid,
  input logic         awready,
  input logic [39:0]  awaddr,
  input logic         wvalid,
  input logic         wready,
  input logic [127:0] wdata,
  input logic         wuser,
  input logic         pwr_off_ack
);

  // ---------------------------------------------------------------------------
  // Write-back bursts awaiting their beats
  // ---------------------------------------------------------------------------

  class wb_burst;
    line_t   line;
    longint  aw_edge;
    int      beat;
    beat_value allowed[4][$];
    bit      settled[4];
  endclass

  line_t   fills[32][$];
  wb_burst wb_q[$];
  longint  last_timeout_scan;

  // ---------------------------------------------------------------------------
  // Hit bound
  // ---------------------------------------------------------------------------

  // A line is certainly resident when its fill ended before acceptance and at most
  // four lines of its set were used since the walk, so no miss can take its way.
  function automatic void evaluate(request r);
    line_t   line;
    setkey_t key;
    line = line_of(r.addr);
    key = setkey_of_line(line);
    r.certain = 0;
    r.exact5 = 0;
    if (r.tagerr)
      return;
    if (!fill_edge.exists(line) || fill_edge[line] > r.accept_edge - 1)
      return;
    if (!set_lines.exists(key) || set_lines[key].size() > 4)
      return;
    foreach (line_out[line][i])
      if (line_out[line][i] != r && line_out[line][i].accept_edge < r.accept_edge && !line_out[line][i].certain)
        return;
    r.certain = 1;
    r.exact5 = r.at_once;
  endfunction

  // A request wins its bank at once when nothing else accepted for that bank can still be waiting.
  function automatic void arbitration(request r);
    int bank;
    bank = bank_of(r.addr);
    r.at_once = 1;
    foreach (bank_acc[bank][i]) begin
      request q;
      q = bank_acc[bank][i];
      if (q == r || q.accept_edge > r.accept_edge || q.accept_edge < r.accept_edge - 3)
        continue;
      if (q.accept_edge == r.accept_edge || !q.at_once)
        r.at_once = 0;
    end
  endfunction

  // A fifth line in a set can take any way, even from a request that is still waiting for its grant.
  function automatic void demote(setkey_t key, longint at);
    foreach (set_lines[key][i]) begin
      line_t line;
      line = set_lines[key][i];
      if (line_out.exists(line))
        foreach (line_out[line][j])
          if (line_out[line][j].accept_edge >= at - 3) begin
            line_out[line][j].certain = 0;
            line_out[line][j].exact5 = 0;
          end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  function automatic void accept(int p, longint at);
    request  r;
    line_t   line;
    beat_t   beat;
    setkey_t key;
    int      bank;
    bit      known;
    beat_value v;
    r = presented[p];
    if (r == null) begin
      fail($sformatf("port %0d: request accepted while the bench presented none", p));
      return;
    end
    if (req_write[p] != r.write || req_addr[p] != r.addr || req_id[p] != 6'(r.id) || (r.write && req_wdata[p] != r.wdata))
      fail($sformatf("port %0d: request pins differ from the presented request", p));
    line = line_of(r.addr);
    beat = beat_of(r.addr);
    key = setkey_of_line(line);
    bank = bank_of(r.addr);
    r.accepted = 1;
    r.accept_edge = at;
    if (trace_ports)
      note($sformatf("port %0d accepts %s %h id %0d", p, r.write ? "write" : "read", r.addr, r.id));
    if (out_tab[p][r.id] != null)
      fail($sformatf("port %0d: id %0d reused while open", p, r.id));
    out_tab[p][r.id] = r;
    outstanding++;
    line_out[line].push_back(r);
    if (!beat_busy.exists(beat))
      beat_busy[beat] = 0;
    beat_busy[beat]++;
    bank_acc[bank].push_back(r);
    while (bank_acc[bank].size() != 0 && bank_acc[bank][0].accept_edge < at - 8)
      void'(bank_acc[bank].pop_front());

    known = 0;
    if (set_lines.exists(key))
      foreach (set_lines[key][i])
        if (set_lines[key][i] == line)
          known = 1;
    if (!known) begin
      set_lines[key].push_back(line);
      if (set_lines[key].size() == 5)
        demote(key, at);
    end

    if (tagerr_from.exists(key) && tagerr_from[key] <= at)
      r.tagerr = 1;
    ensure_base(beat);
    if (r.write && !r.tagerr) begin
      v = new;
      v.data = r.wdata;
      v.state = V_GOOD;
      v.learned = 1;
      case (inject_next[bank])
        2: begin
          v.state = V_DOUBLE;
          v.learned = 0;
        end
        3: begin
          v.state = V_MAYBE;
          v.learned = 0;
        end
        5: begin
          v.state = V_DOUBLE;
          v.data = r.wdata ^ inject_flip[bank];
        end
        default: ;
      endcase
      inject_next[bank] = 0;
      v.port = p;
      v.accepted_at = at;
      v.answered_at = -1;
      history[beat].push_back(v);
      r.value = v;
      if (!line_writes.exists(line))
        line_writes[line] = 0;
      line_writes[line]++;
    end
    pending_cert.push_back(r);
    if (r.write)
      total_writes++;
    else
      total_reads++;
  endfunction

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  function automatic void check_read(request r, bit [127:0] data, bit err, longint at);
    beat_t   beat;
    beat_value candidates[$];
    beat_value matched[$];
    bit      superseded;
    bit      settled;
    string   text;
    beat = beat_of(r.addr);
    foreach (history[beat][i]) begin
      if (request_before_value(r.port, r.accept_edge, at, history[beat][i]))
        continue;
      superseded = 0;
      foreach (history[beat][j])
        if (i != j && value_before(history[beat][i], history[beat][j]) && value_before_request(history[beat][j], r.port, r.accept_edge))
          superseded = 1;
      if (!superseded)
        candidates.push_back(history[beat][i]);
    end
    foreach (candidates[i])
      if (value_matches_read(candidates[i], data, err, 0))
        matched.push_back(candidates[i]);
    if (matched.size() == 0) begin
      text = "";
      foreach (candidates[i])
        text = {text, " | ", value_text(candidates[i])};
      fail($sformatf("port %0d read of %h (id %0d, accepted at %0d) returned err=%0d data %h, expected%s", r.port, r.addr, r.id, r.accept_edge, err, data, text));
      return;
    end
    foreach (matched[i])
      void'(value_matches_read(matched[i], data, err, 1));
    settled = 1;
    foreach (history[beat][i])
      if (!history[beat][i].base && (history[beat][i].answered_at < 0 || history[beat][i].answered_at > r.accept_edge))
        settled = 0;
    if (settled)
      resolve(beat, candidates, matched);
  endfunction

  function automatic void respond(int p, longint at);
    request  r;
    line_t   line;
    beat_t   beat;
    longint  latency;
    r = out_tab[p][rsp_id[p]];
    if (r == null) begin
      fail($sformatf("port %0d: response with id %0d and no open request", p, rsp_id[p]));
      return;
    end
    line = line_of(r.addr);
    beat = beat_of(r.addr);
    latency = at - r.accept_edge;
    if (trace_ports)
      note($sformatf("port %0d answers %s %h id %0d err %0d data %h", p, r.write ? "write" : "read", r.addr, r.id, rsp_err[p], rsp_data[p]));
    r.answer_edge = at;
    r.answer_ring_edge = ring_cycle;
    r.rsp_err = rsp_err[p];
    r.rsp_data = rsp_data[p];

    if (rsp_write[p] != r.write)
      fail($sformatf("port %0d id %0d: rsp_write %0d for a %s", p, r.id, rsp_write[p], r.write ? "write" : "read"));
    if (latency < 5)
      fail($sformatf("port %0d id %0d: answered %0d edges after acceptance, fewer than five", p, r.id, latency));
    if (r.certain) begin
      total_certain++;
      if (latency > total_max_hit_latency)
        total_max_hit_latency = latency;
      if (latency > 9)
        fail($sformatf("port %0d: hit on %h accepted at %0d answered after %0d edges, more than nine", p, r.addr, r.accept_edge, latency));
      else if (latency > 8)
        fail($sformatf("port %0d: hit on %h accepted at %0d answered after %0d edges, later than the eighth", p, r.addr, r.accept_edge, latency));
      else if (r.exact5 && latency != 5)
        fail($sformatf("port %0d: hit on %h that won arbitration at once answered after %0d edges, not five", p, r.addr, latency));
    end
    if (r.window) begin
      if (!r.certain)
        fail($sformatf("port %0d: workload request to %h was not a certain hit", p, r.addr));
      if (!r.write)
        window_reads++;
    end

    foreach (line_out[line][i])
      if (line_out[line][i] != r && line_out[line][i].port == p && line_out[line][i].accept_edge < r.accept_edge)
        fail($sformatf("port %0d: response to %h accepted at %0d passed an earlier request to the same line", p, r.addr, r.accept_edge));

    if (!r.tagerr && (!fill_edge.exists(line) || fill_edge[line] >= at))
      fail($sformatf("port %0d: %h answered without a fill of its line since the last walk", p, r.addr));

    if (r.tagerr) begin
      if (!rsp_err[p] || rsp_data[p] != 0)
        fail($sformatf("port %0d: request to %h in a set with bad tag parity answered err=%0d data %h, expected err=1 and zero", p, r.addr, rsp_err[p], rsp_data[p]));
    end
    else if (r.write) begin
      if (rsp_err[p] || rsp_data[p] != 0)
        fail($sformatf("port %0d: write response to %h with err=%0d data %h", p, r.addr, rsp_err[p], rsp_data[p]));
      if (r.value != null)
        r.value.answered_at = at;
    end
    else
      check_read(r, rsp_data[p], rsp_err[p], at);

    out_tab[p][r.id] = null;
    id_used[p][r.id] = 0;
    outstanding--;
    foreach (line_out[line][i])
      if (line_out[line][i] == r) begin
        line_out[line].delete(i);
        break;
      end
    if (line_out[line].size() == 0)
      line_out.delete(line);
    beat_busy[beat]--;
    prune(beat);
    r.done = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // L2 traffic
  // ---------------------------------------------------------------------------

  function automatic void write_back_start(longint at);
    wb_burst b;
    beat_t   beat;
    bit      superseded;
    b = new;
    b.line = awaddr[39:6];
    b.aw_edge = at;
    b.beat = 0;
    for (int k = 0; k < 4; k++) begin
      beat = {b.line, 2'(k)};
      ensure_base(beat);
      b.settled[k] = 1;
      foreach (history[beat][i]) begin
        if (!history[beat][i].base && history[beat][i].accepted_at >= at)
          continue;
        if (!history[beat][i].base && (history[beat][i].answered_at < 0 || history[beat][i].answered_at > at))
          b.settled[k] = 0;
        superseded = 0;
        foreach (history[beat][j])
          if (i != j && history[beat][j].answered_at >= 0 && history[beat][j].answered_at <= at && value_before(history[beat][i], history[beat][j]))
            superseded = 1;
        if (!superseded)
          b.allowed[k].push_back(history[beat][i]);
      end
    end
    wb_q.push_back(b);
  endfunction

  function automatic void write_back_beat();
    wb_burst b;
    beat_t   beat;
    beat_value matched[$];
    string   text;
    if (wb_q.size() == 0)
      return;
    b = wb_q[0];
    beat = {b.line, 2'(b.beat)};
    foreach (b.allowed[b.beat][i])
      if (value_matches_write(b.allowed[b.beat][i], wdata, wuser, 0))
        matched.push_back(b.allowed[b.beat][i]);
    if (matched.size() == 0) begin
      text = "";
      foreach (b.allowed[b.beat][i])
        text = {text, " | ", value_text(b.allowed[b.beat][i])};
      fail($sformatf("write-back of %h beat %0d carries wuser=%0d data %h, expected%s", {b.line, 6'h0}, b.beat, wuser, wdata, text));
    end
    else begin
      foreach (matched[i])
        void'(value_matches_write(matched[i], wdata, wuser, 1));
      if (b.settled[b.beat] && history.exists(beat))
        resolve(beat, b.allowed[b.beat], matched);
    end
    b.beat++;
    if (b.beat == 4)
      void'(wb_q.pop_front());
  endfunction

  // A read serves an open request, and a write-back a write that no earlier
  // write-back of the line has carried.
  function automatic void watch_l2(longint at);
    line_t line;
    if (arvalid && arready) begin
      line = araddr[39:6];
      fills[arid].push_back(line);
      if (!line_out.exists(line))
        fail_once("read_without_request", $sformatf("AR for line %h with no open request to it", araddr));
    end
    if (rvalid && rready && rlast && fills[rid].size() != 0)
      fill_edge[fills[rid].pop_front()] = at;
    if (awvalid && awready) begin
      line = awaddr[39:6];
      if (!line_wbs.exists(line))
        line_wbs[line] = 0;
      line_wbs[line]++;
      if (line_wbs[line] > (line_writes.exists(line) ? line_writes[line] : 0))
        fail_once("clean_write_back", $sformatf("write-back %0d of line %h, which had %0d writes since it was last clean", line_wbs[line], awaddr, line_writes.exists(line) ? line_writes[line] : 0));
      write_back_start(at);
    end
    if (wvalid && wready)
      write_back_beat();
  endfunction

  // ---------------------------------------------------------------------------
  // Per cycle
  // ---------------------------------------------------------------------------

  function automatic void monitor();
    longint at;
    at = cycle + 1;
    ready_now = req_ready;
    ack_now = pwr_off_ack;
    if (ctl_rst_n !== 1'b1) begin
      for (int i = 0; i < 32; i++)
        fills[i].delete();
      wb_q.delete();
    end
    if (!core_judged())
      return;

    while (pending_cert.size() != 0 && pending_cert[0].accept_edge < at) begin
      request r;
      r = pending_cert.pop_front();
      arbitration(r);
      if (!r.done && !r.dropped)
        evaluate(r);
    end

    for (int p = 0; p < 4; p++) begin
      if (rsp_valid[p] !== 1'b1) begin
        if (rsp_valid[p] !== 1'b0 || rsp_write[p] !== 1'b0 || rsp_id[p] !== 6'h0 || rsp_data[p] !== 128'h0 || rsp_err[p] !== 1'b0)
          fail($sformatf("port %0d: response outputs not zero while rsp_valid is low", p));
      end
      else if (ctl_rst_n !== 1'b1)
        fail($sformatf("port %0d: rsp_valid during rst_n", p));
      else
        respond(p, at);
    end

    for (int p = 0; p < 4; p++) begin
      if (req_ready[p] === 1'b0)
        continue;
      if (req_ready[p] !== 1'b1)
        fail($sformatf("port %0d: req_ready is unknown", p));
      else if (ctl_rst_n !== 1'b1)
        fail($sformatf("port %0d: req_ready high during rst_n", p));
      else if (at >= ready_forbid_from && at < ready_allow_from)
        fail($sformatf("port %0d: req_ready high at edge %0d, where no port may be ready", p, at));
      else if (pwr_off_ack === 1'b1)
        fail($sformatf("port %0d: req_ready high while pwr_off_ack is high", p));
    end

    if (ctl_rst_n === 1'b1) begin
      for (int p = 0; p < 4; p++)
        if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1)
          accept(p, at);
      watch_l2(at);
    end

    if (cycle - last_timeout_scan >= 1024) begin
      last_timeout_scan = cycle;
      for (int p = 0; p < 4; p++)
        for (int id = 0; id < 64; id++)
          if (out_tab[p][id] != null && !out_tab[p][id].late && at - out_tab[p][id].accept_edge > 30000) begin
            fail($sformatf("port %0d id %0d: %h not answered after 30000 cycles", p, id, out_tab[p][id].addr));
            out_tab[p][id].late = 1;
          end
    end
  endfunction

  initial begin
    last_timeout_scan = 0;
  end

  always @(negedge clk) begin
    #0.1;
    monitor();
  end

endmodule
