// ===========================================================================
// rpc_tb_test_reset.sv : core, ring and joint resets
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_reset;

  import rpc_tb_pkg::*;

  localparam real RING_PERIOD = 10.0;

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
  // rst_n
  // ---------------------------------------------------------------------------

  task automatic run_core();
    bit [31:0] value;
    int        length;
    request    r;
    watchdog_cycles = 150000;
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
    watchdog_cycles = 40000;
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
    watchdog_cycles = 40000;

    // no reset yet: junk on every input, nothing judged
    make_pool(6);
    traffic(1);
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
