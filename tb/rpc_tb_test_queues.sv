// ===========================================================================
// rpc_tb_test_queues.sv : full queues, stops, dirty marks and hints
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_queues;

  import rpc_tb_pkg::*;

  // Full sets of four lines in one bank, filled and made resident.
  task automatic full_sets(int bank, int count, bit dirty, output line_t lines[$]);
    lines.delete();
    for (int s = 0; s < count; s++) begin
      bit [5:0] set;
      set = fresh_set(bank);
      for (int w = 0; w < 4; w++)
        lines.push_back(fresh_line(bank, set));
    end
    fill_lines(lines, dirty);
  endtask

  // Every port reads the given lines in every cycle from a start edge.
  function automatic void hammer(line_t lines[$], longint start, int cycles, ref request list[$]);
    for (int c = 0; c < cycles; c++)
      for (int p = 0; p < 4; p++)
        list.push_back(send(p, 0, line_addr(lines[(c * 4 + p) % lines.size()], (c + p) % 4), 0, start));
  endfunction

  // ---------------------------------------------------------------------------
  // Held-request queue at its threshold
  // ---------------------------------------------------------------------------

  task automatic held_queue_stop();
    line_t  lines[$];
    request list[$];
    int     stops;
    for (int i = 0; i < 12; i++) begin
      lines.push_back(fresh_line(0, fresh_set(0)));
      l2_r_delay[lines[i]] = 90 + 5 * i;
    end
    drain();

    // three ports stream misses and requests to pending lines; port 3 stays idle as a probe
    for (int n = 0; n < 45; n++)
      for (int p = 0; p < 3; p++)
        list.push_back(send(p, (n + p) % 3 == 0, line_addr(lines[(n + 2 * p) % lines.size()], (n + p) % 4), rand128()));
    stops = 0;
    while (outstanding != 0 || port_q[0].size() != 0 || port_q[1].size() != 0 || port_q[2].size() != 0) begin
      @(core_tick);
      if (ready_now[3] === 1'b0 && presented[3] == null)
        stops++;
    end
    wait_all(list);
    note($sformatf("held-request stream: idle probe port not ready for %0d cycles", stops));
    if (stops == 0)
      fail("a stream of misses into one bank never raised a stop");
    foreach (lines[i])
      l2_r_delay.delete(lines[i]);
  endtask

  // ---------------------------------------------------------------------------
  // A slot request starved by port traffic
  // ---------------------------------------------------------------------------

  task automatic starved_slot();
    line_t  lines[$];
    line_t  line;
    request list[$];
    request miss;
    int     stops;
    full_sets(1, 2, 0, lines);
    line = fresh_line(1, fresh_set(1));
    drain();
    miss = send(0, 0, line_addr(line, 0));
    hammer(lines, cycle + 3, 300, list);
    stops = 0;
    while (!miss.done) begin
      @(core_tick);
      if (ready_now == 0)
        stops++;
      if (port_q[1].size() == 0)
        break;
    end
    wait_req(miss, 1000);
    wait_all(list);
    note($sformatf("starved slot: all ports stopped for %0d cycles", stops));
  endtask

  // ---------------------------------------------------------------------------
  // Hint queue full
  // ---------------------------------------------------------------------------

  task automatic hint_queue_full();
    line_t  lines[$];
    request list[$];
    int     target;
    full_sets(2, 2, 0, lines);
    drain();
    hint_full_seen = 0;
    target = hints_accepted + 48;
    for (int i = 0; i < 48; i++)
      send_hint(lines[i % lines.size()], cycle + 4);
    hammer(lines, cycle + 2, 250, list);
    wait_all(list);
    while (hints_accepted < target)
      @(core_tick);
    if (!hint_full_seen)
      fail("hint_ready never fell with lookups starved by port traffic");
    wait_cycles(64);
  endtask

  // ---------------------------------------------------------------------------
  // Many dirty marks at once, then evictions
  // ---------------------------------------------------------------------------

  task automatic many_marks();
    line_t  lines[$];
    line_t  more[$];
    request list[$];
    full_sets(3, 8, 0, lines);
    drain();
    foreach (lines[i])
      list.push_back(send(i % 4, 1, line_addr(lines[i], i % 4), rand128(), cycle + 2));
    for (int s = 0; s < 8; s += 2)
      for (int k = 0; k < 4; k++)
        more.push_back(make_line(new_tag(), 6'(lines[4 * s][8:3]), 3'd3));
    foreach (more[i])
      list.push_back(send(i % 4, 0, line_addr(more[i], 0), 0, cycle + 10));
    wait_all(list);
    list.delete();
    foreach (lines[i])
      list.push_back(send((i + 1) % 4, 0, line_addr(lines[i], i % 4)));
    wait_all(list);
  endtask

  // ---------------------------------------------------------------------------
  // Misses with dirty victims in every staging line at once
  // ---------------------------------------------------------------------------

  task automatic dirty_victims();
    line_t  lines[$];
    line_t  more[$];
    request list[$];
    full_sets(4, 4, 1, lines);
    drain();
    for (int s = 0; s < 4; s++)
      more.push_back(make_line(new_tag(), 6'(lines[4 * s][8:3]), 3'd4));
    foreach (more[i])
      list.push_back(send(i, i % 2, line_addr(more[i], 1), rand128(), cycle + 2));
    wait_all(list, 4000);
    list.delete();
    foreach (lines[i])
      list.push_back(send(i % 4, 0, line_addr(lines[i], 2)));
    wait_all(list);
  endtask

  task automatic run_queues();
    watchdog_cycles = 30000;
    startup();
    held_queue_stop();
    starved_slot();
    hint_queue_full();
    many_marks();
    dirty_victims();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Hints and victim choice
  // ---------------------------------------------------------------------------

  // Four dirty lines in a fresh set; the victim is forced by hinting three of them.
  task automatic forced_victim(int bank, int keep);
    bit [5:0] set;
    line_t    lines[$];
    set = fresh_set(bank);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(bank, set));
    forced_victim_check(lines, keep, fresh_line(bank, set), $sformatf("hinted victim choice %0d", keep));
  endtask

  // All four hinted: one of them goes, and its hint goes with it.
  task automatic all_hinted();
    bit [5:0] set;
    line_t    lines[$];
    line_t    first;
    line_t    second;
    line_t    taken[$];
    longint   since;
    request   r;
    set = fresh_set(5);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(5, set));
    first = fresh_line(5, set);
    second = fresh_line(5, set);
    fill_lines(lines, 1);
    hint_lines(lines);
    drain();
    since = cycle;
    access(0, 1, line_addr(first, 0), rand128(), r);
    drain();
    written_back(since, taken);
    if (taken.size() != 1)
      fail($sformatf("with every way hinted a miss wrote back %0d lines, expected one", taken.size()));
    since = cycle;
    access(1, 0, line_addr(second, 0), 0, r);
    drain();
    written_back(since, taken);
    if (taken.size() != 1 || taken[0] != first)
      fail("the line that replaced an evicted hinted line kept its hint");
  endtask

  // A hint for a line that is not resident does nothing to the line filled later.
  task automatic hint_not_resident();
    bit [5:0] set;
    line_t    lines[$];
    line_t    early;
    line_t    later;
    line_t    taken[$];
    longint   since;
    request   r;
    set = fresh_set(6);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(6, set));
    early = fresh_line(6, set);
    later = fresh_line(6, set);
    fill_lines(lines, 1);
    hint_lines('{lines[0], lines[1], lines[2], early});
    access(2, 1, line_addr(early, 3), rand128(), r);
    drain();
    since = cycle;
    access(3, 0, line_addr(later, 3), 0, r);
    drain();
    written_back(since, taken);
    if (taken.size() != 1 || taken[0] != early)
      fail("a hint for a line that was not resident protected it once filled");
  endtask

  // A write hit to a clean line, then at once a miss that can only take that line.
  task automatic write_then_evict(int gap);
    bit [5:0] set;
    line_t    lines[$];
    line_t    other;
    longint   at;
    request   list[$];
    request   write;
    request   miss;
    bit       granted_first;
    set = fresh_set(7);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(7, set));
    other = fresh_line(7, set);
    fill_lines(lines, 0);
    hint_lines('{lines[0], lines[1], lines[2]});
    drain();
    at = cycle + 2;
    write = send(1, 1, line_addr(lines[3], 2), rand128(), at);
    miss = send(0, 0, line_addr(other, 0), 0, at + gap);
    wait_req(write);
    wait_req(miss);
    drain();
    granted_first = write.accept_edge < miss.accept_edge - 3 || (write.at_once && write.accept_edge < miss.accept_edge);
    if (granted_first && count_aw(lines[3], at) != 1)
      fail($sformatf("a line written %0d cycles before a miss that had to take it was not written back", miss.accept_edge - write.accept_edge));
    list.delete();
    list.push_back(send(2, 0, line_addr(lines[3], 2)));
    wait_all(list);
  endtask

  // Two misses in one set with three ways hinted: the second may not share the first one's way.
  task automatic two_misses_one_way();
    bit [5:0] set;
    line_t    lines[$];
    line_t    first;
    line_t    second;
    line_t    taken[$];
    longint   at;
    request   list[$];
    set = fresh_set(4);
    for (int w = 0; w < 4; w++)
      lines.push_back(fresh_line(4, set));
    first = fresh_line(4, set);
    second = fresh_line(4, set);
    fill_lines(lines, 1);
    hint_lines('{lines[0], lines[1], lines[2]});
    drain();
    at = cycle + 2;
    list.push_back(send(0, 0, line_addr(first, 0), 0, at));
    list.push_back(send(1, 0, line_addr(second, 0), 0, at));
    wait_all(list);
    drain();
    written_back(at, taken);
    if (taken.size() != 2 || taken[0] == taken[1])
      fail($sformatf("two misses in one set wrote back %0d lines, expected two different ones", taken.size()));
    list.delete();
    list.push_back(send(2, 0, line_addr(first, 1)));
    list.push_back(send(3, 0, line_addr(second, 1)));
    wait_all(list);
    list.delete();
    list.push_back(send(0, 0, line_addr(first, 2)));
    list.push_back(send(1, 0, line_addr(second, 2)));
    wait_all(list);
  endtask

  task automatic run_hints();
    watchdog_cycles = 30000;
    startup();
    for (int keep = 0; keep < 4; keep++)
      forced_victim(keep, keep);
    all_hinted();
    hint_not_resident();
    for (int gap = 0; gap < 6; gap++)
      write_then_evict(gap);
    two_misses_one_way();
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "queues") begin
      run_queues();
      test_done = 1;
    end
    if (test_name == "hints") begin
      run_hints();
      test_done = 1;
    end
  end

endmodule
