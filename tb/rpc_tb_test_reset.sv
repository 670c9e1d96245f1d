// ===========================================================================
// rpc_tb_test_reset.sv : core, ring and joint resets
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_reset;

  import rpc_tb_pkg::*;

  localparam real RING_PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------------------

  // No port may take a transfer from the first sample with its reset asserted.
  // Judged once a first reset has been released, so a random start is never judged.
  always begin
    @(core_tick);
    #0.15;
    if (core_rel_edge > 0 && ctl_rst_n === 1'b0) begin
      if (rpc_tb.req_ready !== 4'h0)
        fail_once("req_ready_in_reset", $sformatf("req_ready %b with rst_n asserted", rpc_tb.req_ready));
      if (rpc_tb.hint_ready !== 1'b0)
        fail_once("hint_ready_in_reset", "hint_ready high with rst_n asserted");
      if (rpc_tb.rready !== 1'b0 || rpc_tb.bready !== 1'b0)
        fail_once("axi_ready_in_reset", $sformatf("m_axi_rready %b m_axi_bready %b with rst_n asserted", rpc_tb.rready, rpc_tb.bready));
      if (rpc_tb.arvalid !== 1'b0 || rpc_tb.awvalid !== 1'b0 || rpc_tb.wvalid !== 1'b0)
        fail_once("axi_valid_in_reset", "an AXI valid high with rst_n asserted");
    end
  end

  // A packet taken at an edge with ring_rst_n low is dropped.
  always begin
    @(ring_tick);
    #0.15;
    if (ring_ever_reset && (ctl_ring_rst_n === 1'b0 || ring_rst_at_edge) && rpc_tb.ring_out_valid !== 1'b0)
      fail_once("ring_out_in_reset", "ring_out_valid high with ring_rst_n asserted at the last edge or now");
  end

  // ---------------------------------------------------------------------------
  // Bank reset length
  // ---------------------------------------------------------------------------

  // After pwr_off_ack falls the banks spend 16 cycles in reset and 64 in the
  // walk, so no port can be ready sooner.
  localparam int POWER_UP_MIN = 16 + 64;

  longint ack_fall_edge = -1;
  logic   ack_before = 1'b1;

  always begin
    @(core_tick);
    #0.15;
    if (core_rel_edge == 0 || ctl_rst_n !== 1'b1) begin
      ack_fall_edge = -1;
      ack_before = 1'b1;
    end
    else begin
      if (ack_before === 1'b1 && rpc_tb.pwr_off_ack === 1'b0)
        ack_fall_edge = cycle;
      if (rpc_tb.pwr_off_ack !== 1'b0)
        ack_fall_edge = -1;
      else if (ack_fall_edge >= 0 && rpc_tb.req_ready !== 4'h0) begin
        if (cycle - ack_fall_edge < POWER_UP_MIN)
          fail($sformatf("req_ready rose %0d edges after pwr_off_ack fell, sooner than the bank reset and the walk", cycle - ack_fall_edge));
        ack_fall_edge = -1;
      end
      ack_before = rpc_tb.pwr_off_ack;
    end
  end

  // Returns in the cycle that follows the edge at which pwr_off_ack falls.
  task automatic wait_ack_fall();
    int waited;
    waited = 0;
    do begin
      @(core_tick);
      #0.2;
      waited++;
    end while (rpc_tb.pwr_off_ack !== 1'b0 && waited < 400);
    if (rpc_tb.pwr_off_ack !== 1'b0)
      fail("pwr_off_ack did not fall at power-up");
  endtask

  // ---------------------------------------------------------------------------
  // Transfer cadence
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] inject_word(int kind, int bank, int position);
    return 32'h100 | 32'(kind) | (32'(bank) << 4) | (32'(position) << 16);
  endfunction

  // The ring starts a transfer a fixed number of ring edges after the last one
  // returned, so the transfers keep one cadence. An INJECT arm of kind 0 clears
  // with the next snapshot, and the first edge at which a read sees it clear is
  // a fixed point of that cadence. INJECT is read at every edge until then, and
  // the command is written two edges later. Returns the time of that write's edge.
  task automatic command_on_cadence(bit [31:0] command, output real at);
    int reads[$];
    int seq;
    bit found;
    void'(ring_post(1, R_INJECT, 32'h100));
    found = 0;
    for (int i = 0; i < 32 && !found; i++) begin
      @(ring_tick);
      #1.0;
      while (!found && reads.size() != 0 && ring_res_done.exists(reads[0])) begin
        if (!ring_res_dropped[reads[0]] && ring_res_data[reads[0]][8] == 1'b0)
          found = 1;
        void'(reads.pop_front());
      end
      if (!found)
        reads.push_back(ring_post(0, R_INJECT, 0));
    end
    if (!found)
      fail("INJECT arm of kind 0 never read clear");
    seq = ring_post(1, R_INJECT, command);
    while (!ring_sent_at.exists(seq))
      @(ring_tick);
    at = ring_sent_at[seq] + RING_PERIOD / 2.0;
  endtask

  task automatic wait_until(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // Power states read on the ring must follow the order given.
  task automatic status_order(int order[$], string what);
    bit [31:0] value;
    int        state;
    int        position;
    int        polls;
    position = 0;
    polls = 0;
    do begin
      ring_read(R_STATUS, value);
      polls++;
      state = int'(value[2:0]);
      while (position < order.size() && order[position] != state)
        position++;
      if (position == order.size()) begin
        fail($sformatf("%s: STATUS power state %0d out of order", what, state));
        return;
      end
      if (value[8] != (state == PS_READY))
        fail($sformatf("%s: STATUS cache ready bit %0d in power state %0d", what, value[8], state));
    end while (!(state == PS_READY && ready_now == 4'hF) && polls < 400);
    if (state != PS_READY)
      fail($sformatf("%s: STATUS never read ready", what));
  endtask

  // A write on port 0 into the bank under injection and reads of three other
  // banks, presented while a reset is asserted and taken once the ports are ready.
  function automatic void hold_requests(int bank, bit [5:0] sets[8], ref request list[$]);
    list.delete();
    list.push_back(send(0, 1, line_addr(fresh_line(bank, sets[bank]), 0), rand128()));
    for (int p = 1; p < 4; p++)
      list.push_back(send(p, 0, line_addr(fresh_line((bank + p) % 8, sets[(bank + p) % 8]), p)));
    send_hint(fresh_line(bank, sets[bank]));
  endfunction

  // The held requests are answered, the write reads back, its injection is
  // counted at most once (exactly once if no reset could discard it), and a
  // new transfer reports the arm clear.
  task automatic check_command(request list[$], bit exact, string what);
    request    r;
    bit [31:0] value;
    wait_all(list);
    access(1, 0, list[0].addr, 0, r);
    wait_ring(10);
    ring_read(R_CORR_COUNT, value);
    if (exact ? value[15:0] != 16'd1 : value[15:0] > 16'd1)
      fail_once(exact ? "injection_not_once" : "injection_twice", $sformatf("%s: CORR_COUNT reads %0d after one write with a kind 1 injection", what, value[15:0]));
    ring_expect(R_INJECT, 32'h100, 0, {what, ": INJECT arm"});
    ring_write(R_INJECT, 32'h100);
    ring_expect(R_INJECT, 32'h100, 0, {what, ": INJECT arm of kind 0"});
    ring_expect(R_STATUS, 32'h307, 32'h103, {what, ": STATUS"});
  endtask

  function automatic void sets_per_bank(output bit [5:0] sets[8]);
    for (int b = 0; b < 8; b++)
      sets[b] = fresh_set(b);
  endfunction

  // ---------------------------------------------------------------------------
  // Checks after a reset
  // ---------------------------------------------------------------------------

  // The first port write into the bank may carry an injection that crossed before the
  // reset; the second never does.
  task automatic at_most_one_injection(int bank);
    line_t  line;
    request r;
    line = fresh_line(bank, fresh_set(bank));
    access(0, 0, line_addr(line, 0), 0, r);
    inject_next[bank] = 3;
    access(1, 1, line_addr(line, 0), rand128(), r);
    inject_next[bank] = 0;
    access(2, 0, line_addr(line, 0), 0, r);
    access(3, 1, line_addr(line, 1), rand128(), r);
    access(0, 0, line_addr(line, 1), 0, r);
    ring_expect(R_INJECT, 32'h100, 0, "INJECT arm after a reset during its transfer");
  endtask

  task automatic ring_registers_cleared();
    ring_expect(R_ERR_STATUS, 32'h1F, 0, "ERR_STATUS after ring_rst_n");
    ring_expect(R_CORR_COUNT, 32'hFFFF, 0, "CORR_COUNT after ring_rst_n");
    ring_expect(R_INJECT, 32'h100, 0, "INJECT arm after ring_rst_n");
    ring_expect(R_BIST_CTRL, 32'h100, 0, "BIST_CTRL start after ring_rst_n");
  endtask

  bit [31:0] error_bits;

  // A poisoned read sets an error bit that only ring_rst_n clears.
  task automatic set_error_bit();
    line_t  line;
    request r;
    line = fresh_line(7, fresh_set(7));
    l2_poison[{line, 2'd1}] = 1;
    access(0, 0, line_addr(line, 1), 0, r);
    ring_read(R_ERR_STATUS, error_bits);
    wait_ring(12);
    ring_read(R_ERR_STATUS, error_bits);
    if (error_bits[1] != 1'b1)
      fail_once("poison_bit", $sformatf("ERR_STATUS reads %h after a poisoned read, without bit 1", error_bits));
    if ((error_bits & 32'h1F) == 0)
      fail("no ERR_STATUS bit set by a poisoned read");
  endtask

  // The cache must return after a reset; the ports keep their requests up throughout.
  task automatic after_core_reset(bit bank_good_late);
    if (bank_good_late) begin
      wait_cycles(100);
      if (!ack_now)
        fail("pwr_off_ack low after rst_n with pwr_bank_good low");
      ring_expect(R_STATUS, 32'h307, 32'h200, "STATUS off after rst_n");
      ctl_pwr_bank_good = 1;
      ready_allow_from = cycle + 64;
    end
    wait_ready(4000);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n in every step of a miss and of a BIST run
  // ---------------------------------------------------------------------------

  // A write miss with a dirty victim and a read held behind it. rst_n lands k
  // cycles after the miss is accepted, from invalidation to the last replay.
  task automatic reset_in_miss(int bank, int k);
    bit [5:0] set;
    line_t    lines[$];
    line_t    other;
    request   list[$];
    request   miss;
    longint   at;
    int       waited;
    set = fresh_set(bank);
    for (int i = 0; i < 4; i++)
      lines.push_back(fresh_line(bank, set));
    other = fresh_line(bank, set);
    foreach (lines[i]) begin
      list.push_back(send(i, 1, line_addr(lines[i], i), rand128()));
      l2_b_delay[lines[i]] = 8;
    end
    l2_r_delay[other] = 10;
    wait_all(list);
    drain();
    at = cycle + 2;
    miss = send(bank % 4, 1, line_addr(other, 1), rand128(), at);
    void'(send((bank + 1) % 4, 0, line_addr(other, 1), 0, at + 1));
    waited = 0;
    while (!miss.accepted && waited < 200) begin
      @(core_tick);
      waited++;
    end
    wait_cycles(k);
    random_phase(clk_period_ns);
    timed_core_reset(8);
    after_core_reset(0);

    // the cache is empty and the L2 holds whatever was written back in full
    list.delete();
    foreach (lines[i])
      list.push_back(send(i, 0, line_addr(lines[i], i)));
    list.push_back(send(bank % 4, 0, line_addr(other, 1)));
    wait_all(list);
    drain();
    foreach (lines[i])
      l2_b_delay.delete(lines[i]);
    l2_r_delay.delete(other);
  endtask

  // A BIST run of a bank with dirty lines, while a slow read of another bank is
  // still open; rst_n lands a delay after STATUS first shows the given state.
  task automatic reset_in_bist(int bank, int state, int delay);
    bit [5:0]  set;
    line_t     lines[$];
    line_t     slow;
    request    list[$];
    bit [31:0] value;
    int        polls;
    bit        bist_seen;
    set = fresh_set(bank);
    for (int i = 0; i < 4; i++) begin
      lines.push_back(fresh_line(bank, set));
      l2_b_delay[lines[i]] = 60;
    end
    slow = fresh_line((bank + 1) % 8, fresh_set((bank + 1) % 8));
    l2_r_delay[slow] = 150;
    foreach (lines[i])
      list.push_back(send(i, 1, line_addr(lines[i], i), rand128()));
    wait_all(list);
    drain();
    void'(send(0, 0, line_addr(slow, 0)));
    wait_cycles(20);
    ring_write(R_BIST_CTRL, 32'h100 | 32'(bank));

    // a walk is taken only after the march has been seen
    polls = 0;
    bist_seen = 0;
    do begin
      ring_read(R_STATUS, value);
      polls++;
      if (value[2:0] == 3'(PS_BIST))
        bist_seen = 1;
    end while (!(value[2:0] == 3'(state) && (state != PS_WALK || bist_seen)) && polls < 1000);
    if (polls >= 1000)
      fail($sformatf("BIST of bank %0d: STATUS never showed power state %0d", bank, state));
    wait_cycles(delay);
    random_phase(clk_period_ns);
    timed_core_reset(8);
    after_core_reset(0);
    ring_expect(R_BIST_RESULT + 8'(bank), 32'h2_0000, 0, "BIST_RESULT busy after rst_n in a BIST run", 200);
    ring_expect(R_BIST_CTRL, 32'h100, 0, "BIST_CTRL start after rst_n in a BIST run");
    list.delete();
    foreach (lines[i])
      list.push_back(send(i, 0, line_addr(lines[i], i)));
    list.push_back(send(1, 0, line_addr(slow, 0)));
    wait_all(list);
    drain();
    foreach (lines[i])
      l2_b_delay.delete(lines[i]);
    l2_r_delay.delete(slow);
  endtask

  // A full run after the interrupted ones must pass.
  task automatic full_bist(int bank);
    ring_write(R_BIST_CTRL, 32'h100 | 32'(bank));
    ring_expect(R_BIST_CTRL, 32'h100, 0, "BIST_CTRL start taken", 200);
    settle_bank_counts(bank);
    ring_expect(R_BIST_RESULT + 8'(bank), 32'h3_0FFF, 32'h1_0000, "BIST_RESULT after a full run", 2000);
    wait_ready(20000);
    forget_bank_residency(bank);
  endtask

  task automatic reset_sweeps();
    int saved[4];
    saved = '{l2_r_min, l2_r_max, l2_b_min, l2_b_max};
    l2_r_min = 2;
    l2_r_max = 6;
    l2_b_min = 2;
    l2_b_max = 6;
    for (int k = 0; k < 64; k++)
      reset_in_miss(k % 8, k);
    l2_r_min = saved[0];
    l2_r_max = saved[1];
    l2_b_min = saved[2];
    l2_b_max = saved[3];
    reset_in_bist(0, PS_DRAIN, 0);
    reset_in_bist(1, PS_FLUSH, 0);
    reset_in_bist(2, PS_BIST, 0);
    reset_in_bist(3, PS_BIST, 2500);
    reset_in_bist(5, PS_BIST, 4900);
    reset_in_bist(6, PS_WALK, 0);
    full_bist(3);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each cycle of a ring transfer
  // ---------------------------------------------------------------------------

  // From the command's write edge to the start of the transfer after the one
  // that carries it, with margin.
  localparam int SWEEP_CYCLES = 68;
  localparam int SWEEP_QUARTERS = 32;

  // Ring cycles after a write of arm 0 until no port write can carry the injection
  localparam int DISARM_RING_CYCLES = 12;

  // rst_n asserted in each clk cycle after an INJECT write, which the core may
  // take before the reset, lose in it, or take again after it.
  task automatic core_reset_on_transfer();
    bit [5:0] sets[8];
    request   list[$];
    real      at;
    int       bank;
    string    what;
    sets_per_bank(sets);
    for (int j = 0; j < SWEEP_CYCLES; j++) begin
      bank = j % 8;
      what = $sformatf("rst_n %0d cycles after an INJECT write", j);
      ring_write(R_CORR_COUNT, 0);
      command_on_cadence(inject_word(1, bank, j % 32), at);
      wait_until(at + (real'(j) + 0.5) * clk_period_ns);
      assert_core_reset();
      hold_requests(bank, sets, list);
      fork
        status_order('{PS_READY, PS_OFF, PS_RESET, PS_WALK, PS_READY}, what);
        begin
          #(8.0 * clk_period_ns);
          release_core_reset();
          wait_ready(4000);
        end
      join
      check_command(list, 0, what);
    end
  endtask

  // A second rst_n in each cycle of the bank reset and the first cycles of the
  // walk, counted from the edge at which pwr_off_ack falls.
  task automatic core_reset_in_bank_reset();
    bit [5:0] sets[8];
    request   list[$];
    sets_per_bank(sets);
    for (int k = 0; k < 20; k++) begin
      timed_core_reset(8);
      wait_ack_fall();
      wait_cycles(k);
      #0.2;
      assert_core_reset();
      hold_requests(k % 8, sets, list);
      #(8.0 * clk_period_ns);
      release_core_reset();
      wait_ready(4000);
      wait_all(list);
    end
  endtask

  // The earliest write that the ring takes after its reset, posted once a ring
  // cycle until one is answered.
  task automatic first_ring_write(bit [7:0] addr, bit [31:0] data, string what, output bit taken);
    int seq;
    taken = 0;
    for (int tries = 0; tries < 8 && !taken; tries++) begin
      seq = ring_post(1, addr, data);
      while (!ring_res_done.exists(seq))
        @(ring_tick);
      taken = !ring_res_dropped[seq];
    end
    if (!taken)
      fail($sformatf("%s: the ring took no write in 8 cycles after the reset", what));
  endtask

  // ring_rst_n asserted in each quarter ring cycle after an INJECT write. A
  // write hit in the bank runs while the ring is in reset, so an injection
  // that the core took is carried out then. A second INJECT, written as soon
  // as the ring takes a write, must keep its arm until its own error is written.
  task automatic ring_reset_on_transfer();
    line_t     first;
    line_t     second;
    request    r;
    request    hit;
    bit [31:0] value;
    real       at;
    int        bank;
    int        other;
    bit        taken;
    string     what;
    for (int k = 0; k < SWEEP_QUARTERS; k++) begin
      bank = k % 8;
      other = (k + 3) % 8;
      what = $sformatf("ring_rst_n %0d quarter cycles after an INJECT write", k);
      first = fresh_line(bank, fresh_set(bank));
      second = fresh_line(other, fresh_set(other));
      access(2, 0, line_addr(first, 1), 0, r);
      command_on_cadence(inject_word(1, bank, k), at);
      wait_until(at + (real'(k) + 0.5) * RING_PERIOD / 4.0);
      assert_ring_reset();
      hit = send(0, 1, line_addr(first, 1), rand128());
      #(4.0 * RING_PERIOD);
      release_ring_reset();

      first_ring_write(R_INJECT, inject_word(1, other, k), what, taken);
      wait_req(hit);
      wait_ring(8);
      ring_read(R_INJECT, value);
      if (taken && value[8] != 1'b1)
        fail_once("arm_lost_after_ring_reset", $sformatf("%s: INJECT reads %h, its arm clear before any write to bank %0d", what, value, other));

      access(1, 1, line_addr(second, 2), rand128(), r);
      access(3, 0, line_addr(second, 2), 0, r);
      access(2, 0, line_addr(first, 1), 0, r);
      wait_ring(10);
      ring_read(R_CORR_COUNT, value);
      if (value[15:0] < 16'd1 || value[15:0] > 16'd2)
        fail_once("count_after_ring_reset", $sformatf("%s: CORR_COUNT reads %0d after reads of two beats, one of them injected for certain", what, value[15:0]));
      ring_expect(R_INJECT, 32'h100, 0, {what, ": INJECT arm"});
      ring_write(R_INJECT, 32'h100);
      ring_expect(R_INJECT, 32'h100, 0, {what, ": INJECT arm of kind 0"});
      ring_expect(R_STATUS, 32'h307, 32'h103, {what, ": STATUS"});
      ring_write(R_CORR_COUNT, 0);
    end
  endtask

  // The same sweep with no write to the armed bank until the ring has been
  // reset and has taken a new arm for another bank. An arm that the core took
  // before the reset must be dropped, so the new arm is carried out in its own
  // bank and the old one never. The old arm is of kind 2, so that its error
  // would show as rsp_err.
  task automatic ring_reset_before_injection();
    line_t     stale;
    line_t     armed;
    request    r;
    bit [31:0] value;
    real       at;
    int        bank;
    int        other;
    bit        taken;
    string     what;
    for (int k = 0; k < SWEEP_QUARTERS; k++) begin
      bank = (k + 5) % 8;
      other = (k + 2) % 8;
      what = $sformatf("ring_rst_n %0d quarter cycles after an INJECT write, its bank idle", k);
      stale = fresh_line(bank, fresh_set(bank));
      armed = fresh_line(other, fresh_set(other));
      access(2, 0, line_addr(stale, 0), 0, r);
      access(3, 0, line_addr(armed, 0), 0, r);
      command_on_cadence(inject_word(2, bank, k), at);
      wait_until(at + (real'(k) + 0.5) * RING_PERIOD / 4.0);
      timed_ring_reset(4);
      first_ring_write(R_INJECT, inject_word(1, other, k), what, taken);

      // old bank written first; the new arm must outlast that write
      access(0, 1, line_addr(stale, 0), rand128(), r);
      wait_ring(10);
      ring_read(R_INJECT, value);
      if (taken && value[8] != 1'b1)
        fail_once("arm_cleared_by_old_injection", $sformatf("%s: INJECT reads %h after a write to bank %0d, before any write to bank %0d", what, value, bank, other));

      // new bank: one corrected word, then the arm clears
      access(1, 1, line_addr(armed, 0), rand128(), r);
      access(2, 0, line_addr(armed, 0), 0, r);
      wait_ring(10);
      ring_read(R_CORR_COUNT, value);
      if (value[15:0] != 16'd1)
        fail_once("injection_lost_after_ring_reset", $sformatf("%s: CORR_COUNT reads %0d after a write and a read of bank %0d under a kind 1 arm", what, value[15:0], other));
      ring_expect(R_INJECT, 32'h100, 0, {what, ": INJECT arm after the write to its bank"});

      // old bank reads back clean
      access(3, 0, line_addr(stale, 0), 0, r);
      if (r.rsp_err)
        fail_once("old_injection_after_ring_reset", $sformatf("%s: bank %0d read with rsp_err after its arm was lost in the ring reset", what, bank));
      wait_ring(10);
      ring_read(R_ERR_STATUS, value);
      if (value[0] != 1'b0)
        fail_once("old_injection_after_ring_reset", $sformatf("%s: ERR_STATUS reads %h", what, value));
      ring_write(R_ERR_STATUS, 32'h1F);
      ring_write(R_CORR_COUNT, 0);
    end
  endtask

  // INJECT written with arm and then with arm clear, from at once to several
  // transfers later, before any write reaches the bank. A port write accepted
  // from 12 ring cycles after the edge of the clear on must not be corrupted.
  task automatic disarm_before_write();
    line_t     line;
    request    r;
    bit [31:0] value;
    int        bank;
    int        seq;
    string     what;
    for (int d = 0; d < 8; d++) begin
      bank = (d + 1) % 8;
      what = $sformatf("INJECT arm 0 written %0d ring cycles after arm 1", 2 * d);
      line = fresh_line(bank, fresh_set(bank));
      access(0, 0, line_addr(line, 3), 0, r);
      ring_write(R_INJECT, inject_word(2, bank, d));
      wait_ring(2 * d);
      seq = ring_post(1, R_INJECT, inject_word(2, bank, d) & ~32'h100);
      while (!ring_res_done.exists(seq))
        @(ring_tick);
      if (ring_res_dropped[seq])
        fail($sformatf("%s: the write of arm 0 was dropped outside a ring reset", what));
      wait_until(ring_sent_at[seq] + RING_PERIOD / 2.0 + real'(DISARM_RING_CYCLES) * RING_PERIOD);
      access(1, 1, line_addr(line, 3), rand128(), r);
      access(2, 0, line_addr(line, 3), 0, r);
      if (r.rsp_err)
        fail_once("injection_after_disarm", $sformatf("%s: bank %0d read with rsp_err", what, bank));
      wait_ring(10);
      ring_read(R_ERR_STATUS, value);
      if (value[0] != 1'b0)
        fail_once("injection_after_disarm", $sformatf("%s: ERR_STATUS reads %h", what, value));
      ring_expect(R_INJECT, 32'h1F_017F, inject_word(2, bank, d) & ~32'h100, {what, ": INJECT"});
      ring_write(R_ERR_STATUS, 32'h1F);
    end
  endtask

  // ring_rst_n in each cycle of the bank reset, through a power cycle.
  task automatic ring_reset_in_bank_reset();
    request r;
    for (int k = 0; k < 20; k++) begin
      power_down(1);
      random_phase(clk_period_ns);
      ctl_pwr_off_req = 0;
      ready_allow_from = cycle + 64;
      wait_ack_fall();
      axi_quiet_check = 0;
      total_walks++;
      wait_cycles(k);
      #0.2;
      timed_ring_reset(4);
      wait_ready(4000);
      wait_ring(6);
      ring_registers_cleared();
      ring_expect(R_STATUS, 32'h307, 32'h103, "STATUS after ring_rst_n in the bank reset");
      access(k % 4, 1, line_addr(fresh_line(k % 8, fresh_set(k % 8)), 0), rand128(), r);
    end
  endtask

  // Both resets at their minimum lengths, asserted together in each clk cycle
  // after an INJECT write.
  task automatic both_resets_on_transfer();
    bit [5:0] sets[8];
    request   list[$];
    real      at;
    int       bank;
    string    what;
    sets_per_bank(sets);
    for (int j = 0; j < SWEEP_CYCLES; j++) begin
      bank = j % 8;
      what = $sformatf("both resets %0d cycles after an INJECT write", j);
      command_on_cadence(inject_word(1, bank, j % 32), at);
      wait_until(at + (real'(j) + 0.5) * clk_period_ns);
      assert_core_reset();
      assert_ring_reset();
      hold_requests(bank, sets, list);
      fork
        begin
          #(8.0 * clk_period_ns);
          release_core_reset();
        end
        begin
          #(4.0 * RING_PERIOD);
          release_ring_reset();
        end
      join
      wait_ring(6);
      wait_ready(4000);
      ring_registers_cleared();
      check_command(list, 0, what);
    end
  endtask

  // Power-up started in each clk cycle after an INJECT write, so that the bank
  // reset meets every cycle of the transfer. Nothing can discard the command, so
  // the write that follows must take its error exactly once.
  task automatic power_up_on_transfer();
    bit [5:0] sets[8];
    request   list[$];
    real      at;
    int       bank;
    string    what;
    sets_per_bank(sets);
    for (int j = 0; j < SWEEP_CYCLES; j++) begin
      bank = j % 8;
      what = $sformatf("power-up %0d cycles after an INJECT write", j);
      power_down(1);
      wait_ring(10);
      ring_write(R_CORR_COUNT, 0);
      hold_requests(bank, sets, list);
      command_on_cadence(inject_word(1, bank, j % 32), at);
      wait_until(at + (real'(j) + 0.5) * clk_period_ns);
      ctl_pwr_off_req = 0;
      ready_allow_from = cycle + 64;
      fork
        status_order('{PS_OFF, PS_RESET, PS_WALK, PS_READY}, what);
        begin
          wait_ack_fall();
          axi_quiet_check = 0;
          total_walks++;
          wait_ready(4000);
        end
      join
      check_command(list, 1, what);
    end
  endtask

  // Both resets in each cycle of the bank reset.
  task automatic both_resets_in_bank_reset();
    bit [5:0] sets[8];
    request   list[$];
    sets_per_bank(sets);
    for (int k = 0; k < 20; k++) begin
      timed_core_reset(8);
      wait_ack_fall();
      wait_cycles(k);
      #0.2;
      assert_core_reset();
      assert_ring_reset();
      hold_requests(k % 8, sets, list);
      fork
        begin
          #(8.0 * clk_period_ns);
          release_core_reset();
        end
        begin
          #(4.0 * RING_PERIOD);
          release_ring_reset();
        end
      join
      wait_ring(6);
      wait_ready(4000);
      wait_all(list);
      ring_registers_cleared();
    end
  endtask

  // Power cycles with every port, the hint port and the ring busy throughout.
  task automatic power_cycles_in_traffic();
    traffic(1);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(urange(100, 250));
      power_down(1);
      wait_cycles(urange(20, 80));
      power_up();
    end
    wait_cycles(200);
    traffic(0);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // rst_n
  // ---------------------------------------------------------------------------

  task automatic run_core();
    bit [31:0] value;
    int        length;
    request    r;
    watchdog_cycles = 200000;
    startup();

    // ring registers that rst_n must leave alone
    ring_write(R_BIST_CTRL, 32'h5);
    ring_write(R_INJECT, 32'h32);
    set_error_bit();

    make_pool(6);
    gen_write_pct = 45;
    gen_idle_pct = 10;
    traffic(1);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(urange(150, 350));
      length = i % 2 == 0 ? 8 : urange(9, 40);

      // cut a write-back burst and leave reads open on the L2
      if (i == 2) begin
        int waited;
        waited = 0;
        while (!(l2_writes_open != 0 && l2_reads_open != 0) && waited < 2000) begin
          @(core_tick);
          waited++;
        end
      end
      random_phase(clk_period_ns);

      // once, the banks are reported off during the reset and stay so after it
      if (i == 3) begin
        assert_core_reset();
        ctl_pwr_bank_good = 0;
        #(real'(length) * clk_period_ns);
        release_core_reset();
      end
      else
        timed_core_reset(length);
      after_core_reset(i == 3);
      ring_expect(R_BIST_CTRL, 32'h107, 32'h5, "BIST_CTRL kept through rst_n");
      ring_expect(R_INJECT, 32'h177, 32'h32, "INJECT kept through rst_n");
      ring_expect(R_ERR_STATUS, 32'h1F, error_bits, "ERR_STATUS kept through rst_n");
    end
    traffic(0);
    drain();

    // rst_n landing in each core cycle of a command crossing from the ring
    for (int j = 0; j < 24; j++) begin
      int seq;
      seq = ring_post(1, R_INJECT, 32'h132);
      after_ring_edge(seq, (real'(j) + 0.3) * clk_period_ns);
      timed_core_reset(8);
      after_core_reset(0);
      at_most_one_injection(3);
    end

    // and in each core cycle of a status transfer back to the ring
    for (int j = 0; j < 12; j++) begin
      int seq;
      seq = ring_post(0, R_STATUS, 0);
      after_ring_edge(seq, (real'(j) - 4.7) * clk_period_ns);
      timed_core_reset(8);
      while (!ring_res_done.exists(seq))
        @(ring_tick);
      value = ring_res_data[seq];
      if (ring_res_dropped[seq] || value[2:0] > 3 || value[8] != (value[2:0] == 3))
        fail($sformatf("STATUS read across rst_n returned %h", value));
      after_core_reset(0);
    end

    // a BIST start caught by rst_n either runs to its end or is dropped
    for (int j = 0; j < 12; j += 3) begin
      int seq;
      seq = ring_post(1, R_BIST_CTRL, 32'h101);
      after_ring_edge(seq, (real'(j) + 0.3) * clk_period_ns);
      timed_core_reset(8);
      wait_ready(20000);
      ring_expect(R_BIST_CTRL, 32'h100, 0, "BIST_CTRL start after rst_n", 2000);
      ring_expect(R_BIST_RESULT + 8'd1, 32'h2_0000, 0, "BIST_RESULT busy after rst_n", 2000);
      forget_bank_residency(1);
      wait_ready(20000);
      access(j % 4, 1, line_addr(fresh_line(1, fresh_set(1)), 0), rand128(), r);
    end
    reset_sweeps();
    core_reset_on_transfer();
    core_reset_in_bank_reset();
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // ring_rst_n
  // ---------------------------------------------------------------------------

  task automatic run_ring();
    bit [31:0] value;
    int        seq;
    line_t     lines[$];
    request    list[$];
    longint    first;
    longint    last;
    watchdog_cycles = 100000;
    startup();
    make_pool(6);
    traffic(1);

    // resets in mid traffic; the packet right after each may be dropped but never garbled
    for (int i = 0; i < 4; i++) begin
      traffic(0);
      drain();
      set_error_bit();
      ring_write(R_INJECT, 32'h43);
      ring_write(R_BIST_CTRL, 32'h6);
      traffic(1);
      wait_cycles(urange(100, 300));
      random_phase(RING_PERIOD);
      timed_ring_reset(4);
      seq = ring_post(1, R_BIST_CTRL, 32'h5);
      while (!ring_res_done.exists(seq))
        @(ring_tick);
      wait_ring(6);
      ring_read(R_BIST_CTRL, value);
      if (value[2:0] != (ring_res_dropped[seq] ? 3'd0 : 3'd5))
        fail($sformatf("BIST_CTRL reads %h after a write in the first cycle out of ring_rst_n that was %s", value, ring_res_dropped[seq] ? "dropped" : "answered"));
      ring_registers_cleared();
    end
    traffic(0);
    drain();

    // hits on four banks go on at full rate through a ring reset
    for (int b = 0; b < 8; b++)
      lines.push_back(fresh_line(b, fresh_set(b)));
    fill_lines(lines, 0);
    drain(20000, 64);
    for (int c = 0; c < 200; c++)
      for (int p = 0; p < 4; p++)
        list.push_back(send(p, 0, line_addr(lines[(2 * p + c) % 8], c % 4), 0, cycle + 2));
    wait_cycles(60);
    timed_ring_reset(4);
    wait_all(list);
    first = list[0].accept_edge;
    last = list[0].accept_edge;
    foreach (list[i]) begin
      if (list[i].accept_edge < first)
        first = list[i].accept_edge;
      if (list[i].accept_edge > last)
        last = list[i].accept_edge;
    end
    if (last - first != 199)
      fail($sformatf("four-port hits took %0d cycles for 200 across a ring reset", last - first + 1));
    list.delete();

    // ring_rst_n landing in each ring cycle of an INJECT transfer to the core
    for (int k = 0; k < 16; k++) begin
      seq = ring_post(1, R_INJECT, 32'h132);
      after_ring_edge(seq, real'(k) * RING_PERIOD / 2.0 - 3.7);
      timed_ring_reset(4);
      wait_ring(6);
      at_most_one_injection(3);
    end

    // and of a STATUS read
    for (int k = 0; k < 8; k++) begin
      seq = ring_post(0, R_STATUS, 0);
      after_ring_edge(seq, real'(k) * RING_PERIOD / 2.0 - 3.7);
      timed_ring_reset(4);
      while (!ring_res_done.exists(seq))
        @(ring_tick);
      value = ring_res_data[seq];
      if (!ring_res_dropped[seq] && value[9:0] != 10'h103)
        fail($sformatf("STATUS read across ring_rst_n returned %h", value));
      wait_ring(6);
    end
    ring_reset_in_bank_reset();
    ring_reset_on_transfer();
    ring_reset_before_injection();
    disarm_before_write();
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Both resets, from a random start
  // ---------------------------------------------------------------------------

  task automatic both_resets(int order, bit any_phase);
    if (any_phase)
      random_phase(clk_period_ns);
    case (order)
      0:
        fork
          timed_core_reset(8);
          timed_ring_reset(4);
        join
      1:
        fork
          timed_core_reset(8);
          begin
            #(3.0 * clk_period_ns);
            timed_ring_reset(4);
          end
        join
      default:
        fork
          timed_ring_reset(4);
          begin
            #(RING_PERIOD);
            timed_core_reset(8);
          end
        join
    endcase
    wait_ring(6);
    wait_ready(4000);
    ring_registers_cleared();
  endtask

  task automatic run_both();
    watchdog_cycles = 150000;

    // no reset yet: junk on every input and commands in the ring, nothing judged
    make_pool(6);
    traffic(1);
    void'(ring_post(1, R_BIST_CTRL, 32'h100 | 32'(urange(0, 7))));
    void'(ring_post(1, R_INJECT, inject_word(urange(1, 7), urange(0, 7), urange(0, 31))));
    void'(ring_post(1, R_ERR_STATUS, urand()));
    wait_cycles(urange(40, 200));
    both_resets(0, 1);
    wait_cycles(300);

    // in mid traffic, overlapping three ways
    for (int i = 0; i < 3; i++) begin
      traffic(0);
      drain();
      set_error_bit();
      traffic(1);
      wait_cycles(urange(150, 300));
      both_resets(i, 1);
    end

    // a BIST start caught by both resets
    traffic(0);
    drain();
    for (int k = 0; k < 6; k++) begin
      int seq;
      seq = ring_post(1, R_BIST_CTRL, 32'h103);
      after_ring_edge(seq, real'(k) * RING_PERIOD / 2.0 - 3.7);
      both_resets(0, 0);
      ring_expect(R_BIST_RESULT + 8'd3, 32'h2_0000, 0, "BIST_RESULT busy after both resets", 2000);
      forget_bank_residency(3);
      wait_ready(20000);
    end
    both_resets_on_transfer();
    both_resets_in_bank_reset();
    power_up_on_transfer();
    power_cycles_in_traffic();
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "reset_core") begin
      run_core();
      test_done = 1;
    end
    if (test_name == "reset_ring") begin
      run_ring();
      test_done = 1;
    end
    if (test_name == "reset_both") begin
      run_both();
      test_done = 1;
    end
  end

endmodule
