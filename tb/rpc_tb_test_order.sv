// ===========================================================================
// rpc_tb_test_order.sv : ordering cases where requests meet
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_order;

  import rpc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // One port, one line, in acceptance order
  // ---------------------------------------------------------------------------

  task automatic one_port_one_line();
    line_t  line;
    request list[$];
    line = fresh_line(0, fresh_set(0));
    for (int round = 0; round < 2; round++) begin
      list.push_back(send(0, 1, line_addr(line, 0), rand128()));
      list.push_back(send(0, 0, line_addr(line, 0)));
      list.push_back(send(0, 1, line_addr(line, 0), rand128()));
      list.push_back(send(0, 0, line_addr(line, 0)));
      list.push_back(send(0, 1, line_addr(line, 1), rand128()));
      list.push_back(send(0, 0, line_addr(line, 1)));
      wait_all(list);
      list.delete();
    end
  endtask

  // A hit to another line may pass a miss of the same port.
  task automatic one_port_two_lines();
    line_t  slow;
    line_t  fast;
    request miss;
    request hit;
    slow = fresh_line(1, fresh_set(1));
    fast = fresh_line(2, fresh_set(2));
    fill_lines('{fast}, 0);
    l2_r_delay[slow] = 60;
    miss = send(1, 0, line_addr(slow, 2));
    hit = send(1, 0, line_addr(fast, 3));
    wait_req(miss);
    wait_req(hit);
    if (!hit.certain)
      fail("hit behind a miss of its port was not counted as a certain hit");
    if (hit.answer_edge > miss.answer_edge)
      fail("a hit waited for an earlier miss of its port to another line");
  endtask

  // ---------------------------------------------------------------------------
  // Two ports, one line
  // ---------------------------------------------------------------------------

  // Same cycle: grant order is free, so either write may be last, and a later read settles it.
  task automatic two_ports_same_cycle(bit resident);
    line_t  line;
    longint at;
    request a;
    request b;
    request list[$];
    line = fresh_line(3, fresh_set(3));
    if (resident)
      fill_lines('{line}, 0);
    drain();
    at = cycle + 2;
    a = send(0, 1, line_addr(line, 1), rand128(), at);
    b = send(1, 1, line_addr(line, 1), rand128(), at);
    wait_req(a);
    wait_req(b);
    if (a.accept_edge != b.accept_edge)
      note($sformatf("same-cycle writes accepted at %0d and %0d", a.accept_edge, b.accept_edge));
    list.push_back(send(2, 0, line_addr(line, 1)));
    wait_all(list);
    list.push_back(send(3, 0, line_addr(line, 1)));
    wait_all(list);
    list.delete();

    // a read and a write in one cycle: old or new value
    at = cycle + 2;
    list.push_back(send(2, 0, line_addr(line, 1), 0, at));
    list.push_back(send(3, 1, line_addr(line, 1), rand128(), at));
    list.push_back(send(0, 0, line_addr(line, 2), 0, at));
    list.push_back(send(1, 1, line_addr(line, 2), rand128(), at));
    wait_all(list);
    list.delete();
    list.push_back(send(0, 0, line_addr(line, 1)));
    list.push_back(send(1, 0, line_addr(line, 2)));
    wait_all(list);
  endtask

  // Apart by k cycles: free within three cycles, acceptance order beyond.
  task automatic two_ports_apart();
    line_t  line;
    longint at;
    request list[$];
    line = fresh_line(4, fresh_set(4));
    fill_lines('{line}, 0);
    for (int k = 1; k <= 6; k++) begin
      drain();
      at = cycle + 2;
      list.push_back(send(0, 1, line_addr(line, 0), rand128(), at));
      list.push_back(send(1, 1, line_addr(line, 0), rand128(), at + k));
      list.push_back(send(2, 1, line_addr(line, 1), rand128(), at));
      list.push_back(send(3, 0, line_addr(line, 1), 0, at + k));
      wait_all(list);
      list.delete();
      list.push_back(send(2, 0, line_addr(line, 0)));
      wait_all(list);
      list.delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Requests against a fill, then a hot line
  // ---------------------------------------------------------------------------

  task automatic against_fill();
    line_t  line;
    longint at;
    request list[$];
    request late[$];
    int     hits;
    line = fresh_line(5, fresh_set(5));
    l2_r_delay[line] = 50;
    drain();
    at = cycle + 2;
    list.push_back(send(0, 0, line_addr(line, 0), 0, at));
    list.push_back(send(1, 1, line_addr(line, 1), rand128(), at + 6));
    list.push_back(send(2, 0, line_addr(line, 1), 0, at + 12));
    list.push_back(send(3, 0, line_addr(line, 2), 0, at + 18));
    list.push_back(send(0, 1, line_addr(line, 2), rand128(), at + 24));
    list.push_back(send(1, 0, line_addr(line, 0), 0, at + 30));

    // every port reads the line each cycle across the end of the fill
    for (int c = 40; c < 100; c++)
      for (int p = 0; p < 4; p++) begin
        request r;
        r = send(p, (c + p) % 5 == 0, line_addr(line, (c + p) % 4), rand128(), at + c);
        late.push_back(r);
      end
    wait_all(list);
    wait_all(late);
    hits = 0;
    foreach (late[i])
      if (late[i].certain)
        hits++;
    if (hits == 0)
      fail("no request to a line took the hit path after its fill and replays");
    note($sformatf("hot line: %0d of %0d requests after the fill were certain hits", hits, late.size()));
    l2_r_delay.delete(line);
  endtask

  // ---------------------------------------------------------------------------
  // Requests against an eviction, and the re-miss behind its write-back
  // ---------------------------------------------------------------------------

  // Three of four ways are hinted, so the miss must take the fourth.
  task automatic against_eviction(int k, bit dirty);
    bit [5:0] set;
    line_t    lines[$];
    line_t    victim;
    line_t    other;
    line_t    taken[$];
    longint   at;
    request   list[$];
    int       others;
    set = fresh_set(6);
    for (int i = 0; i < 4; i++)
      lines.push_back(fresh_line(6, set));
    victim = lines[3];
    other = fresh_line(6, set);
    fill_lines(lines, 0);
    if (dirty)
      fill_lines(lines, 1);
    hint_lines('{lines[0], lines[1], lines[2]});
    l2_b_delay[victim] = 40;
    drain();
    at = cycle + 2;
    list.push_back(send(0, 0, line_addr(other, 0), 0, at));
    list.push_back(send(1, 1, line_addr(victim, 1), rand128(), at + k));
    list.push_back(send(2, 0, line_addr(victim, 2), 0, at + k + 12));
    list.push_back(send(3, 0, line_addr(victim, 1), 0, at + k + 30));
    wait_all(list);
    drain();
    // A write that lost to the invalidation misses, and its own miss may take a hinted way.
    written_back(at, taken);
    others = 0;
    foreach (taken[i])
      if (taken[i] != victim) begin
        others++;
        if (taken[i] != lines[0] && taken[i] != lines[1] && taken[i] != lines[2])
          fail($sformatf("offset %0d: write-back of %h, a line of no miss", k, {taken[i], 6'h0}));
      end
    if (others > 1)
      fail($sformatf("offset %0d: %0d hinted lines written back", k, others));
    if (dirty && taken.size() != 0 && taken[0] != victim)
      fail($sformatf("offset %0d: the miss wrote back %h first, not the only unhinted line %h", k, {taken[0], 6'h0}, {victim, 6'h0}));
    if (dirty && count_aw(victim, at) != 1)
      fail($sformatf("offset %0d: dirty victim %h written back %0d times", k, {victim, 6'h0}, count_aw(victim, at)));
    if (count_ar(victim, at) != 1)
      fail($sformatf("offset %0d: victim %h read %0d times after its eviction, expected once", k, {victim, 6'h0}, count_ar(victim, at)));
    for (int i = 0; i < 3; i++)
      if (count_ar(lines[i], at) != 0)
        fail($sformatf("offset %0d: hinted line %h was read again", k, {lines[i], 6'h0}));
    l2_b_delay.delete(victim);
  endtask

  // ---------------------------------------------------------------------------
  // A hint against a victim choice
  // ---------------------------------------------------------------------------

  task automatic hint_against_victim();
    bit [5:0] set;
    line_t    lines[$];
    line_t    other;
    line_t    taken[$];
    longint   at;
    request   miss;
    set = fresh_set(7);
    for (int i = 0; i < 4; i++)
      lines.push_back(fresh_line(7, set));
    other = fresh_line(7, set);
    fill_lines(lines, 1);
    hint_lines('{lines[1], lines[2]});
    drain();
    at = cycle + 2;
    send_hint(lines[3], at);
    miss = send(0, 0, line_addr(other, 0), 0, at);
    wait_req(miss);
    drain();
    written_back(at, taken);
    if (taken.size() != 1 || (taken[0] != lines[0] && taken[0] != lines[3]))
      fail($sformatf("a miss racing a hint wrote back %0d lines, expected one of the two unhinted ones", taken.size()));
  endtask

  // ---------------------------------------------------------------------------
  // A read held for want of a miss entry, then a write of its port
  // ---------------------------------------------------------------------------

  task automatic held_then_write();
    line_t  slow[$];
    line_t  line;
    request list[$];
    request read;
    request write;
    for (int i = 0; i < 6; i++) begin
      slow.push_back(fresh_line(1, fresh_set(1)));
      l2_r_delay[slow[i]] = 80;
    end
    line = fresh_line(1, fresh_set(1));
    drain();
    foreach (slow[i])
      list.push_back(send(i % 2 == 0 ? 0 : 3, 0, line_addr(slow[i], 0)));
    read = send(2, 0, line_addr(line, 3), 0, cycle + 8);
    write = send(2, 1, line_addr(line, 3), rand128(), cycle + 8);
    wait_all(list);
    wait_req(read);
    wait_req(write);
    if (read.answer_edge > write.answer_edge)
      fail("a held read of tr0 was answered after a later write of tr0 to its line");
    foreach (slow[i])
      l2_r_delay.delete(slow[i]);
  endtask

  // ---------------------------------------------------------------------------
  // A re-miss behind a write-back whose B the L2 holds back, in every bank
  // ---------------------------------------------------------------------------

  localparam int SLOW_B = 150;

  int remiss_finished;

  task automatic remiss_slow_b(int bank);
    bit [5:0] set;
    line_t    lines[$];
    line_t    other;
    line_t    victim;
    longint   since;
    longint   aw_at;
    int       waited;
    request   miss;
    request   reread;
    request   rewrite;
    set = fresh_set(bank);
    for (int i = 0; i < 4; i++)
      lines.push_back(fresh_line(bank, set));
    other = fresh_line(bank, set);
    fill_lines(lines, 1);
    foreach (lines[i])
      l2_b_delay[lines[i]] = SLOW_B;
    since = cycle;
    miss = send(bank % 4, 0, line_addr(other, 0));

    // the request follows the victim's write address at once
    aw_at = -1;
    waited = 0;
    while (aw_at < 0 && waited < 2000) begin
      foreach (aw_log[i])
        if (aw_log[i].at >= since && setkey_of_line(aw_log[i].line) == setkey_of_line(other)) begin
          aw_at = aw_log[i].at;
          victim = aw_log[i].line;
        end
      @(core_tick);
      waited++;
    end
    if (aw_at < 0) begin
      fail($sformatf("bank %0d: a miss into a set of four dirty lines wrote none back", bank));
      wait_req(miss);
    end
    else begin
      reread = send((bank + 1) % 4, 0, line_addr(victim, 2));
      rewrite = send((bank + 2) % 4, 1, line_addr(victim, 3), rand128());
      wait_req(miss);
      wait_req(reread);
      wait_req(rewrite);
      if (reread.answer_edge < aw_at + SLOW_B)
        fail($sformatf("bank %0d: re-miss of %h answered %0d cycles after its write-back's address, before the B held for %0d", bank, {victim, 6'h0}, reread.answer_edge - aw_at, SLOW_B));
    end
    foreach (lines[i])
      l2_b_delay.delete(lines[i]);
    remiss_finished++;
  endtask

  task automatic remiss_every_bank();
    remiss_finished = 0;
    for (int b = 0; b < 8; b++) begin
      automatic int bank = b;
      fork
        remiss_slow_b(bank);
      join_none
    end
    while (remiss_finished < 8)
      @(core_tick);
    drain();
  endtask

  task automatic run();
    watchdog_cycles = 30000;
    startup();
    one_port_one_line();
    one_port_two_lines();
    two_ports_same_cycle(1);
    two_ports_same_cycle(0);
    two_ports_apart();
    against_fill();
    for (int k = 0; k < 6; k++)
      against_eviction(k, k % 2 == 0);
    hint_against_victim();
    held_then_write();
    remiss_every_bank();
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "order") begin
      run();
      test_done = 1;
    end
  end

endmodule
