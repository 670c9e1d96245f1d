// ===========================================================================
// rpc_tb_l2.sv : AXI4 slave model of the cluster L2
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_l2
  import rpc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wuser,
  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         ruser
);

  class read_burst;
    bit [4:0]   id;
    line_t      line;
    bit [127:0] data[4];
    bit [1:0]   resp[4];
    bit         user[4];
    int         beat;
    longint     ready_edge;
  endclass

  class write_burst;
    bit [4:0]   id;
    line_t      line;
    bit [127:0] data[4];
    bit         user[4];
    int         beats;
  endclass

  class write_response;
    bit [4:0] id;
    line_t    line;
    longint   due;
    bit [1:0] resp;
  endclass

  read_burst     reads[$];
  write_burst    writes[$];
  write_response responses[$];
  int            wb_open[line_t];

  read_burst     r_current;
  write_response b_current;
  bit            ar_wait;
  bit [4:0]      ar_wait_id;
  bit [39:0]     ar_wait_addr;
  bit            aw_wait;
  bit [4:0]      aw_wait_id;
  bit [39:0]     aw_wait_addr;
  bit            w_wait;
  bit [127:0]    w_wait_data;
  bit            w_wait_last;
  bit            w_wait_user;
  int            ready_complaints;

  function automatic void clear();
    reads.delete();
    writes.delete();
    responses.delete();
    wb_open.delete();
    r_current = null;
    b_current = null;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    l2_reads_open = 0;
    l2_writes_open = 0;
  endfunction

  function automatic void idle_outputs();
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = 5'(urand());
    bresp = 2'(urand());
    rid = 5'(urand());
    rdata = rand128();
    rresp = 2'(urand());
    rlast = 1'(urand());
    ruser = 1'(urand());
  endfunction

  // ---------------------------------------------------------------------------
  // Address channels
  // ---------------------------------------------------------------------------

  function automatic void read_address(longint at);
    read_burst b;
    line_t     line;
    axi_event_t ev;
    line = araddr[39:6];
    if (araddr[5:0] != 0)
      fail($sformatf("AR address %h is not line aligned", araddr));
    if (arid[4:2] != araddr[8:6])
      fail($sformatf("ARID %h does not carry the bank of %h", arid, araddr));
    if (arid[1:0] != 2'd0)
      fail($sformatf("ARID %h names staging line %0d of a bank that has one", arid, arid[1:0]));
    foreach (reads[i])
      if (reads[i].id[4:2] == arid[4:2])
        fail_once("two_reads", $sformatf("AR for %h while bank %0d still has the read of %h open", araddr, arid[4:2], {reads[i].line, 6'h0}));
    if (wb_open.exists(line) && wb_open[line] != 0)
      fail_once("ar_before_b", $sformatf("AR for line %h before the B of its write-back", araddr));
    b = new;
    b.id = arid;
    b.line = line;
    for (int k = 0; k < 4; k++) begin
      b.data[k] = l2_data({line, 2'(k)});
      b.user[k] = l2_poison.exists({line, 2'(k)}) ? l2_poison[{line, 2'(k)}] : 1'b0;
      b.resp[k] = l2_rresp.exists({line, 2'(k)}) ? l2_rresp[{line, 2'(k)}] : 2'b00;
    end
    b.beat = 0;
    b.ready_edge = at + (l2_r_delay.exists(line) ? l2_r_delay[line] : urange(l2_r_min, l2_r_max));
    reads.push_back(b);
    l2_reads_open++;
    ev.at = at;
    ev.line = line;
    ev.id = arid;
    ar_log.push_back(ev);
    total_ar++;
  endfunction

  function automatic void write_address(longint at);
    write_burst b;
    line_t      line;
    axi_event_t ev;
    line = awaddr[39:6];
    if (awaddr[5:0] != 0)
      fail($sformatf("AW address %h is not line aligned", awaddr));
    if (awid[4:2] != awaddr[8:6])
      fail($sformatf("AWID %h does not carry the bank of %h", awid, awaddr));
    if (awid[1:0] != 2'd0)
      fail($sformatf("AWID %h names staging line %0d of a bank that has one", awid, awid[1:0]));
    b = new;
    b.id = awid;
    b.line = line;
    b.beats = 0;
    writes.push_back(b);
    if (!wb_open.exists(line))
      wb_open[line] = 0;
    wb_open[line]++;
    l2_writes_open++;
    ev.at = at;
    ev.line = line;
    ev.id = awid;
    aw_log.push_back(ev);
    total_aw++;
  endfunction

  function automatic void write_beat(longint at);
    write_burst    b;
    write_response response;
    beat_t         beat;
    if (writes.size() == 0) begin
      fail("W beat without a write address ahead of it");
      return;
    end
    b = writes[0];
    if (wlast != (b.beats == 3))
      fail($sformatf("WLAST=%0d on beat %0d of the write-back of %h", wlast, b.beats, {b.line, 6'h0}));
    b.data[b.beats] = wdata;
    b.user[b.beats] = wuser;
    b.beats++;
    total_w_beats++;
    if (b.beats < 4)
      return;

    // whole burst received
    for (int k = 0; k < 4; k++) begin
      beat = {b.line, 2'(k)};
      l2_mem[beat] = b.data[k];
      l2_poison[beat] = b.user[k];
      l2_rresp.delete(beat);
    end
    response = new;
    response.id = b.id;
    response.line = b.line;
    response.due = at + (l2_b_delay.exists(b.line) ? l2_b_delay[b.line] : urange(l2_b_min, l2_b_max));
    response.resp = l2_bresp.exists(b.line) ? l2_bresp[b.line] : 2'b00;
    responses.push_back(response);
    void'(writes.pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Response channels
  // ---------------------------------------------------------------------------

  // Beats of one ID leave in order; bursts of different IDs interleave at random.
  function automatic read_burst pick_read(longint at);
    read_burst choices[$];
    bit        first;
    foreach (reads[i]) begin
      if (reads[i].ready_edge > at)
        continue;
      first = 1;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id)
          first = 0;
      if (first)
        choices.push_back(reads[i]);
    end
    if (choices.size() == 0)
      return null;
    return choices[urange(0, choices.size() - 1)];
  endfunction

  function automatic write_response pick_response(longint at);
    write_response choices[$];
    bit            first;
    foreach (responses[i]) begin
      if (responses[i].due > at)
        continue;
      first = 1;
      for (int j = 0; j < i; j++)
        if (responses[j].id == responses[i].id)
          first = 0;
      if (first)
        choices.push_back(responses[i]);
    end
    if (choices.size() == 0)
      return null;
    return choices[urange(0, choices.size() - 1)];
  endfunction

  function automatic void read_data(longint at);
    if (r_current == null && !chance(l2_r_gap_pct))
      r_current = pick_read(at);
    if (r_current == null) begin
      rvalid = 0;
      rid = 5'(urand());
      rdata = rand128();
      rresp = 2'(urand());
      rlast = 1'(urand());
      ruser = 1'(urand());
      return;
    end
    rvalid = 1;
    rid = r_current.id;
    rdata = r_current.data[r_current.beat];
    rresp = r_current.resp[r_current.beat];
    ruser = r_current.user[r_current.beat];
    rlast = r_current.beat == 3;
    if (rready !== 1'b1)
      return;
    if (trace_axi)
      note($sformatf("R  id %h beat %0d of %h", r_current.id, r_current.beat, {r_current.line, 6'h0}));
    total_r_beats++;
    r_current.beat++;
    if (r_current.beat == 4) begin
      foreach (reads[i])
        if (reads[i] == r_current) begin
          reads.delete(i);
          break;
        end
      l2_reads_open--;
    end
    r_current = null;
  endfunction

  function automatic void write_response_out(longint at);
    if (b_current == null)
      b_current = pick_response(at);
    if (b_current == null) begin
      bvalid = 0;
      bid = 5'(urand());
      bresp = 2'(urand());
      return;
    end
    bvalid = 1;
    bid = b_current.id;
    bresp = b_current.resp;
    if (bready !== 1'b1)
      return;
    if (trace_axi)
      note($sformatf("B  id %h for %h", b_current.id, {b_current.line, 6'h0}));
    wb_open[b_current.line]--;
    foreach (responses[i])
      if (responses[i] == b_current) begin
        responses.delete(i);
        break;
      end
    l2_writes_open--;
    b_current = null;
  endfunction

  // ---------------------------------------------------------------------------
  // Per cycle
  // ---------------------------------------------------------------------------

  function automatic void step();
    longint at;
    bit     ar_take;
    bit     aw_take;
    bit     w_take;
    bit     w_first;
    at = cycle + 1;

    // ARESETn is rst_n
    if (ctl_rst_n !== 1'b1 || !core_ever_reset) begin
      if (core_judged() && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail("AXI master valid high during rst_n");
      if (core_judged() && (rready !== 1'b0 || bready !== 1'b0))
        fail("rready or bready high during rst_n");
      clear();
      idle_outputs();
      return;
    end

    if (cycle >= core_rel_edge + 3 && (rready !== 1'b1 || bready !== 1'b1) && ready_complaints < 4) begin
      ready_complaints++;
      fail($sformatf("rready=%0d bready=%0d with rst_n released", rready, bready));
    end
    if (axi_quiet_check && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
      fail("AXI master valid high while pwr_off_ack is high");

    // a valid stays up, with its payload, until the handshake
    if (ar_wait && (arvalid !== 1'b1 || arid != ar_wait_id || araddr != ar_wait_addr))
      fail("AR valid or payload changed before its handshake");
    if (aw_wait && (awvalid !== 1'b1 || awid != aw_wait_id || awaddr != aw_wait_addr))
      fail("AW valid or payload changed before its handshake");
    if (w_wait && (wvalid !== 1'b1 || wdata != w_wait_data || wlast != w_wait_last || wuser != w_wait_user))
      fail("W valid or payload changed before its handshake");

    // address and write data channels
    // W is taken only behind its write address, which AXI allows a slave to do
    arready = !chance(l2_ar_stall_pct);
    awready = !chance(l2_aw_stall_pct);
    ar_take = arvalid === 1'b1 && arready;
    aw_take = awvalid === 1'b1 && awready;
    wready = !chance(l2_w_stall_pct) && (writes.size() != 0 || aw_take);
    w_take = wvalid === 1'b1 && wready;
    if (trace_axi && ar_take)
      note($sformatf("AR id %h addr %h", arid, araddr));
    if (trace_axi && aw_take)
      note($sformatf("AW id %h addr %h", awid, awaddr));
    if (trace_axi && w_take)
      note($sformatf("W  data %h last %0d user %0d", wdata, wlast, wuser));
    // A last W beat may share its edge with the next AW or with the read into its staging line.
    w_first = w_take && writes.size() != 0;
    if (w_first)
      write_beat(at);
    if (aw_take)
      write_address(at);
    if (ar_take)
      read_address(at);
    if (w_take && !w_first)
      write_beat(at);
    ar_wait = arvalid === 1'b1 && !ar_take;
    ar_wait_id = arid;
    ar_wait_addr = araddr;
    aw_wait = awvalid === 1'b1 && !aw_take;
    aw_wait_id = awid;
    aw_wait_addr = awaddr;
    w_wait = wvalid === 1'b1 && !w_take;
    w_wait_data = wdata;
    w_wait_last = wlast;
    w_wait_user = wuser;

    // response channels
    read_data(at);
    write_response_out(at);
  endfunction

  initial begin
    ready_complaints = 0;
    clear();
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    ruser = 0;
  end

  always @(negedge clk)
    step();

endmodule
