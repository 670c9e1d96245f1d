// ===========================================================================
// rpc_tb_test_power.sv : power cycles and BIST through the ring
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_power;

  import rpc_tb_pkg::*;

  function automatic bit [31:0] status_word(int state, bit ready, bit ack);
    return 32'(state) | (32'(ready) << 8) | (32'(ack) << 9);
  endfunction

  bit watch_stop;
  int seen[$];

  // Power states seen on the ring must follow the sequence in order.
  task automatic watch_states(int order[$]);
    bit [31:0] value;
    int        state;
    int        position;
    position = 0;
    seen.delete();
    while (!watch_stop) begin
      ring_read(R_STATUS, value);
      state = int'(value[2:0]);
      if (seen.size() == 0 || seen[seen.size() - 1] != state)
        seen.push_back(state);
      while (position < order.size() && order[position] != state)
        position++;
      if (position == order.size()) begin
        fail($sformatf("STATUS power state %0d out of the expected order", state));
        position = 0;
      end
      if (value[8] != (state == PS_READY))
        fail($sformatf("STATUS cache ready bit %0d in power state %0d", value[8], state));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Power cycles
  // ---------------------------------------------------------------------------

  task automatic run_power();
    line_t     hinted[$];
    line_t     lines[$];
    bit [5:0]  set;
    request    r;

    watchdog_cycles = 40000;
    startup();
    ring_expect(R_STATUS, 32'h307, status_word(PS_READY, 1, 0), "STATUS when ready");

    // dirty data everywhere, misses in flight at the request
    make_pool(8);
    gen_write_pct = 50;
    gen_idle_pct = 10;
    l2_r_min = 20;
    l2_r_max = 60;
    traffic(1);
    wait_cycles(600);
    watch_stop = 0;
    fork
      watch_states('{PS_READY, PS_DRAIN, PS_FLUSH, PS_OFF});
      begin
        power_down(1);
        wait_ring(12);
        watch_stop = 1;
      end
    join
    traffic(0);
    note($sformatf("power-down states seen: %p", seen));
    ring_expect(R_STATUS, 32'h307, status_word(PS_OFF, 0, 1), "STATUS while off");

    // off: hints are taken and dropped, the ring answers, nothing moves on the L2
    for (int i = 0; i < 8; i++)
      hinted.push_back(pool[i]);
    set = fresh_set(5);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(5, set));
    hinted.push_back(lines[2]);
    foreach (hinted[i])
      send_hint(hinted[i]);
    ctl_pwr_bank_good = 0;
    wait_cycles(80);
    ctl_pwr_off_req = 0;
    wait_cycles(120);
    if (!ack_now)
      fail("pwr_off_ack fell while pwr_bank_good was low");
    ring_expect(R_STATUS, 32'h307, status_word(PS_OFF, 0, 1), "STATUS while pwr_bank_good is low");
    watch_stop = 0;
    fork
      watch_states('{PS_OFF, PS_RESET, PS_WALK, PS_READY});
      begin
        power_up();
        wait_ring(12);
        watch_stop = 1;
      end
    join
    note($sformatf("power-up states seen: %p", seen));
    forced_victim_check(lines, 2, fresh_line(5, set), "line hinted while the banks were off");

    // every line is read again from the L2, hinted or not
    traffic(1);
    wait_cycles(800);
    traffic(0);
    drain();

    // hinted dirty lines are flushed too; power comes back with the other order of inputs
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(pool[8 * i + 2]);
    fill_lines(lines, 1);
    hint_lines(lines);
    power_down(1);
    ctl_pwr_bank_good = 0;
    wait_cycles(40);
    ctl_pwr_bank_good = 1;
    wait_cycles(60);
    if (!ack_now)
      fail("power-up started while pwr_off_req was still high");
    power_up();
    foreach (lines[i])
      access(i % 4, 0, line_addr(lines[i], 0), 0, r);

    // an idle power cycle straight after power-up
    power_down(1);
    power_up();
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------

  line_t walk_lines[$];
  bit [5:0] walk_set;

  // The march takes 5,120 cycles. The bench sees the start taken up to a few
  // ring cycles late, so done may come 200 cycles sooner after that.
  localparam int MARCH_SEEN = 5120 - 200;

  task automatic bist_bank(int bank, bit busy);
    bit [31:0] value;
    bit [31:0] result;
    longint    drained;
    longint    back;
    longint    requested;
    longint    taken;
    longint    done_at;
    int        quiet;
    int        waited;
    int        polls;
    line_t     walk_hint[$];
    requested = cycle;
    ring_write(R_BIST_CTRL, 32'h100 | 32'(bank));

    // drained: no port ready and nothing open for a while
    fork
      begin
        quiet = 0;
        waited = 0;
        while (quiet < 20 && waited < 20000) begin
          @(core_tick);
          waited++;
          if (ready_now == 0 && outstanding == 0 && l2_reads_open == 0 && l2_writes_open == 0)
            quiet++;
          else
            quiet = 0;
        end
      end
      begin
        polls = 0;
        do begin
          ring_read(R_BIST_CTRL, value);
          polls++;
        end while (value[8] && polls < 500);
        taken = cycle;
        if (value[8])
          fail($sformatf("BIST of bank %0d: start never cleared", bank));
      end
    join
    if (quiet < 20)
      fail($sformatf("BIST of bank %0d: the cache never drained", bank));
    drained = cycle - 20;
    forget_bank_residency(bank);
    settle_bank_counts(bank);
    total_walks++;
    if (busy) begin
      for (int i = 0; i < 6; i++)
        walk_hint.push_back(pool[urange(0, pool.size() - 1)]);
      walk_hint.push_back(walk_lines[1]);
      foreach (walk_hint[i])
        send_hint(walk_hint[i]);
    end
    polls = 0;
    do begin
      ring_read(R_BIST_RESULT + 8'(bank), value);
      polls++;
    end while (!value[17] && !value[16] && polls < 50);
    if (!value[17] || value[16])
      fail($sformatf("BIST_RESULT of bank %0d reads %h during the run, expected busy and not done", bank, value));

    // ports come back only when the march and the walk are over
    watch_stop = 0;
    done_at = -1;
    fork
      watch_states('{PS_READY, PS_DRAIN, PS_FLUSH, PS_BIST, PS_WALK, PS_READY});
      begin
        waited = 0;
        while (ready_now == 0 && waited < 100000) begin
          @(core_tick);
          waited++;
        end
        back = cycle;
        watch_stop = 1;
      end
      while (!watch_stop && done_at < 0) begin
        ring_read(R_BIST_RESULT + 8'(bank), result);
        if (result[16])
          done_at = cycle;
      end
    join
    note($sformatf("BIST of bank %0d: states seen %p, done %0d cycles after the start was seen taken", bank, seen, done_at - taken));
    if (done_at >= 0 && done_at - taken < MARCH_SEEN)
      fail($sformatf("BIST of bank %0d: BIST_RESULT done %0d cycles after the start was taken, sooner than the march", bank, done_at - taken));
    if (!(PS_BIST inside {seen}))
      fail($sformatf("STATUS never showed the BIST state during BIST of bank %0d", bank));
    foreach (ar_log[i])
      if (ar_log[i].at >= drained && ar_log[i].at <= back)
        fail($sformatf("BIST of bank %0d: fill of %h at %0d, between the drain and the end of the walk", bank, {ar_log[i].line, 6'h0}, ar_log[i].at));
    ring_expect(R_BIST_RESULT + 8'(bank), 32'h3_0FFF, 32'h1_0000, "BIST_RESULT done, not busy and no failing macro");
    ring_expect(R_BIST_CTRL, 32'h107, 32'(bank), "BIST_CTRL after the run");
    note($sformatf("BIST of bank %0d: ports back %0d cycles after the request", bank, cycle - requested));
  endtask

  // Two starts written spacing ring edges apart. The second start clears only
  // when its own run begins, so its bank must be tested, and after the first
  // bank if the first start was taken before the second write.
  bit bist_tested[8];

  task automatic bist_pair(int first, int second, int spacing);
    string     what;
    bit [31:0] value;
    bit        busy_first;
    bit        busy_second;
    bit        done_second;
    longint    limit;
    what = $sformatf("BIST starts of banks %0d and %0d written %0d ring edges apart", first, second, spacing);
    drain();
    ring_write_pair(R_BIST_CTRL, 32'h100 | 32'(first), 32'h100 | 32'(second), spacing);
    busy_first = 0;
    busy_second = 0;
    done_second = 0;
    limit = cycle + 16000;
    while (!done_second && cycle < limit) begin
      ring_read(R_BIST_RESULT + 8'(first), value);
      if (value[17] && !busy_first) begin
        if (busy_second)
          fail($sformatf("%s: bank %0d tested after bank %0d", what, first, second));
        busy_first = 1;
        forget_bank_residency(first);
        settle_bank_counts(first);
        total_walks++;
      end
      ring_read(R_BIST_RESULT + 8'(second), value);
      if (value[17] && !busy_second) begin
        busy_second = 1;
        forget_bank_residency(second);
        settle_bank_counts(second);
        total_walks++;
      end
      done_second = busy_second && !value[17] && value[16];
    end
    if (!busy_second) begin
      ring_read(R_BIST_CTRL, value);
      fail($sformatf("%s: bank %0d never tested in 16000 cycles, bank %0d tested %0d times, BIST_CTRL reads %h", what, second, first, busy_first, value & 32'h107));
    end
    else if (!done_second)
      fail($sformatf("%s: the run of bank %0d did not end in 16000 cycles", what, second));
    if (busy_second && busy_first)
      note($sformatf("%s: bank %0d tested, then bank %0d", what, first, second));
    else if (busy_second)
      note($sformatf("%s: bank %0d tested, bank %0d not", what, second, first));
    wait_ready();
    ring_expect(R_BIST_RESULT + 8'(second), 32'h3_0FFF, 32'h1_0000, {what, ": BIST_RESULT of the second bank"});
    if (busy_first)
      ring_expect(R_BIST_RESULT + 8'(first), 32'h3_0FFF, 32'h1_0000, {what, ": BIST_RESULT of the first bank"});
    ring_expect(R_BIST_CTRL, 32'h107, 32'(second), {what, ": BIST_CTRL after the runs"});
    bist_tested[second] |= busy_second;
    bist_tested[first] |= busy_first;
  endtask

  task automatic run_bist();
    request r;
    line_t  lines[$];

    watchdog_cycles = 150000;
    startup();
    make_pool(6);
    gen_write_pct = 50;
    gen_idle_pct = 10;
    lines.delete();
    foreach (pool[i])
      if (pool[i][2:0] == 3'd2)
        lines.push_back(pool[i]);
    fill_lines(lines, 1);

    // bank 2 under traffic: every accepted write survives the march
    walk_set = fresh_set(2);
    for (int w = 0; w < 4; w++)
      walk_lines.push_back(fresh_line(2, walk_set));
    traffic(1);
    wait_cycles(200);
    bist_bank(2, 1);
    wait_cycles(300);
    traffic(0);
    drain();
    forced_victim_check(walk_lines, 1, fresh_line(2, walk_set), "line hinted during BIST");
    foreach (lines[i])
      access(i % 4, 0, line_addr(lines[i], i % 4), 0, r);

    // a second run of the same bank clears the first one's result
    bist_bank(2, 0);

    // two starts close together, then every bank not yet tested, idle
    bist_pair(2, 0, 1);
    bist_pair(0, 1, 2);
    bist_pair(1, 3, 3);
    bist_pair(3, 4, 4);
    bist_pair(7, 5, 5);
    bist_pair(5, 6, 6);
    for (int b = 0; b < 8; b++)
      if (b != 2 && !bist_tested[b])
        bist_bank(b, 0);
    traffic(1);
    wait_cycles(300);
    traffic(0);
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "power") begin
      run_power();
      test_done = 1;
    end
    if (test_name == "bist") begin
      run_bist();
      test_done = 1;
    end
  end

endmodule
