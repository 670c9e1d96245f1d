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

  task automatic many_marks(int bank, int sets);
    line_t  lines[$];
    line_t  more[$];
    request list[$];
    full_sets(bank, sets, 0, lines);
    drain();
    foreach (lines[i])
      list.push_back(send(i % 4, 1, line_addr(lines[i], i % 4), rand128(), cycle + 2));
    for (int s = 0; s < sets; s += 2)
      for (int k = 0; k < 4; k++)
        more.push_back(make_line(new_tag(), 6'(lines[4 * s][8:3]), 3'(bank)));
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

  // ---------------------------------------------------------------------------
  // Every port on one bank, bank by bank
  // ---------------------------------------------------------------------------

  // Port p reads and writes beat p only, so the model stays exact, and every
  // request is a certain hit that must win within three cycles.
  task automatic contention(int bank);
    line_t  lines[$];
    request list[$];
    longint start;
    int     late;
    full_sets(bank, 1, 0, lines);
    drain();
    start = cycle + 2;
    for (int c = 0; c < 24; c++)
      for (int p = 0; p < 4; p++)
        list.push_back(send(p, (c + p) % 4 == 0, line_addr(lines[(c + p) % 4], p), rand128(), start));
    wait_all(list);
    late = 0;
    foreach (list[i])
      if (!list[i].certain)
        late++;
    if (late != 0)
      fail($sformatf("bank %0d under full contention: %0d of %0d requests were not certain hits", bank, late, list.size()));
  endtask

  // A miss behind four ports that hammer its bank. Each slot waits at most 16
  // cycles before the stop, one more for the stop to reach req_ready and four
  // for the requests already held in the port registers, about 24 in all. A
  // miss to a free way needs five slots, four fill beats and its replay.
  localparam int STARVE_DELAY = 20;
  localparam int STARVE_BOUND = STARVE_DELAY + 5 * 24 + 50;

  int starve_worst;

  task automatic starved_bank(int bank);
    line_t  lines[$];
    line_t  line;
    request list[$];
    request miss;
    longint start;
    longint last;
    int     latency;
    full_sets(bank, 1, 0, lines);
    line = fresh_line(bank, fresh_set(bank));
    l2_r_delay[line] = STARVE_DELAY;
    drain();
    start = cycle + 2;
    for (int c = 0; c < 100; c++)
      for (int p = 0; p < 4; p++) begin
        if (p == 0 && c == 10)
          miss = send(0, 0, line_addr(line, 1), 0, start);
        list.push_back(send(p, 0, line_addr(lines[(c + p) % 4], (c + p) % 4), 0, start));
      end
    wait_req(miss, 2000);
    wait_all(list);
    last = 0;
    foreach (list[i])
      if (list[i].accept_edge > last)
        last = list[i].accept_edge;
    latency = int'(miss.answer_edge - miss.accept_edge);
    if (latency > starve_worst)
      starve_worst = latency;
    if (last < miss.accept_edge + STARVE_BOUND)
      fail($sformatf("bank %0d: the hammer ended %0d cycles after the miss, before the bound of %0d", bank, last - miss.accept_edge, STARVE_BOUND));
    if (latency > STARVE_BOUND)
      fail($sformatf("bank %0d: a miss under full contention was answered after %0d cycles, more than %0d", bank, latency, STARVE_BOUND));
    l2_r_delay.delete(line);
  endtask

  // ---------------------------------------------------------------------------
  // A read miss behind a write miss, filled under write traffic
  // ---------------------------------------------------------------------------

  // The write miss holds its entry while three reads of its line replay, so
  // the read miss behind it takes another entry once the staging line is
  // free. Write hits to a dirty set keep the bank busy while the read's beats
  // are written. Neither the write miss nor the write hits may make the read
  // line dirty, so it must not be written back at the closing flush, which the
  // write-back count of section 3.2 checks.
  task automatic second_entry(int bank);
    line_t  hot[$];
    line_t  first;
    line_t  second;
    request list[$];
    request late;
    longint start;
    int     waited;
    full_sets(bank, 1, 1, hot);
    first = fresh_line(bank, fresh_set(bank));
    second = fresh_line(bank, fresh_set(bank));
    l2_r_delay[first] = 20;
    l2_r_delay[second] = 40;
    drain();

    start = cycle + 2;
    list.push_back(send(0, 1, line_addr(first, 0), rand128(), start));
    list.push_back(send(0, 0, line_addr(first, 0), 0, start + 1));
    list.push_back(send(1, 0, line_addr(first, 1), 0, start + 1));
    list.push_back(send(2, 0, line_addr(first, 2), 0, start + 1));
    late = send(3, 0, line_addr(second, 3), 0, start + 1);

    waited = 0;
    while (count_ar(second, start) == 0 && waited < 2000) begin
      @(core_tick);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("bank %0d: the read miss behind a write miss never reached the L2", bank));
    hammer_writes(hot, cycle + 1, 120, list);
    wait_req(late);
    wait_all(list);
    if (count_aw(second, start) != 0)
      fail($sformatf("bank %0d: line %h was written back without a write", bank, {second, 6'h0}));
    l2_r_delay.delete(first);
    l2_r_delay.delete(second);
  endtask

  // Port p writes beat p of the given lines in every cycle from a start edge.
  function automatic void hammer_writes(line_t lines[$], longint start, int cycles, ref request list[$]);
    for (int c = 0; c < cycles; c++)
      for (int p = 0; p < 4; p++)
        list.push_back(send(p, 1, line_addr(lines[(c + p) % lines.size()], p), rand128(), start));
  endfunction

  task automatic run_queues();
    watchdog_cycles = 60000;
    startup();
    lru_across_copy();
    held_queue_stop();
    starved_slot();
    hint_queue_full();
    many_marks(3, 8);
    for (int b = 0; b < 8; b++)
      if (b != 3)
        many_marks(b, 4);
    dirty_victims();
    for (int b = 0; b < 8; b++)
      contention(b);
    starve_worst = 0;
    for (int b = 0; b < 8; b++)
      starved_bank(b);
    note($sformatf("starved misses: worst latency %0d cycles, bound %0d", starve_worst, STARVE_BOUND));
    for (int b = 0; b < 8; b++)
      second_entry(b);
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

  // ---------------------------------------------------------------------------
  // Pseudo-LRU victim order in every set of every bank
  // ---------------------------------------------------------------------------

  class plru_step;
    line_t  line;
    bit     write;
    bit     miss;
    bit     expect_wb;
    line_t  victim;
    longint since;
    request r;
  endclass

  bit plru_started[8];
  bit plru_hold;
  int plru_inflight;
  int plru_finished;
  int plru_misses;
  int plru_dirty;

  // The model takes the access in the order of its own set.
  function automatic plru_step plru_predict(set_model model, line_t line, bit write);
    plru_step step;
    int       way;
    step = new();
    step.line = line;
    step.write = write;
    step.since = cycle;
    way = model.find(line);
    step.miss = way < 0;
    step.expect_wb = 0;
    if (step.miss) begin
      way = model.victim();
      step.expect_wb = model.valid[way] && model.dirty[way];
      step.victim = model.lines[way];
      model.lines[way] = line;
      model.valid[way] = 1;
      model.dirty[way] = 0;
      plru_misses++;
      if (step.expect_wb)
        plru_dirty++;
    end
    model.touch(way);
    if (write)
      model.dirty[way] = 1;
    return step;
  endfunction

  // Hit or miss, and any write-back in the set, must be as the tree predicts.
  function automatic void plru_check(plru_step step);
    line_t   taken[$];
    setkey_t key;
    key = setkey_of_line(step.line);
    if (count_ar(step.line, step.since) != (step.miss ? 1 : 0))
      fail($sformatf("access of %h: %0d reads of the line on the L2, the pseudo-LRU model expects %0d", {step.line, 6'h0}, count_ar(step.line, step.since), step.miss));
    foreach (aw_log[i])
      if (aw_log[i].at >= step.since && setkey_of_line(aw_log[i].line) == key)
        taken.push_back(aw_log[i].line);
    if (step.expect_wb && (taken.size() != 1 || taken[0] != step.victim))
      fail($sformatf("miss of %h wrote back %0d lines of its set, expected the dirty pseudo-LRU victim %h", {step.line, 6'h0}, taken.size(), {step.victim, 6'h0}));
    if (!step.expect_wb && taken.size() != 0)
      fail($sformatf("access of %h wrote back %h, and the pseudo-LRU model expects no write-back", {step.line, 6'h0}, {taken[0], 6'h0}));
  endfunction

  task automatic plru_one(set_model model, line_t line, bit write, bit holder = 0);
    plru_step step;
    while (plru_hold && !holder)
      @(core_tick);
    plru_inflight++;
    step = plru_predict(model, line, write);
    step.r = send(urange(0, 3), write, line_addr(line, urange(0, 3)), rand128());
    wait_req(step.r);
    plru_inflight--;
    plru_check(step);
  endtask

  // Two accesses on two ports, the second accepted at least one edge after the
  // first, so that its table update falls between the first one's and its mark
  // copy or invalidation.
  task automatic plru_two(set_model first_model, line_t first_line, bit first_write, set_model second_model, line_t second_line, bit second_write);
    plru_step first;
    plru_step second;
    int       port;
    while (plru_hold)
      @(core_tick);
    plru_inflight++;
    port = urange(0, 3);
    first = plru_predict(first_model, first_line, first_write);
    second = plru_predict(second_model, second_line, second_write);
    first.r = send(port, first_write, line_addr(first_line, urange(0, 3)), rand128());
    while (!first.r.accepted && !first.r.dropped)
      @(core_tick);
    second.r = send((port + 1) % 4, second_write, line_addr(second_line, urange(0, 3)), rand128());
    wait_req(first.r);
    wait_req(second.r);
    plru_inflight--;
    plru_check(first);
    plru_check(second);
  endtask

  // Four accesses to one bank accepted at one edge, on ports first to first + 3;
  // bit 1 of writes makes the first two writes, bit 0 the last two.
  task automatic plru_burst(set_model models[4], line_t lines[4], bit [1:0] writes, int first, output int granted_first);
    plru_step steps[4];
    longint   start;
    longint   earliest;
    bit       write;
    start = cycle + 2;
    for (int i = 0; i < 4; i++) begin
      write = i < 2 ? writes[1] : writes[0];
      steps[i] = plru_predict(models[i], lines[i], write);
      steps[i].r = send((first + i) % 4, write, line_addr(lines[i], urange(0, 3)), rand128(), start);
    end
    for (int i = 0; i < 4; i++) begin
      wait_req(steps[i].r);
      plru_check(steps[i]);
    end
    granted_first = first;
    earliest = steps[0].r.answer_edge;
    for (int i = 1; i < 4; i++)
      if (steps[i].r.answer_edge < earliest) begin
        earliest = steps[i].r.answer_edge;
        granted_first = (first + i) % 4;
      end
    wait_cycles(4);
  endtask

  // Write hits to two clean lines of one set and read hits to the other, while
  // no other access is open. Four requests accepted at one edge are granted from
  // the bank's round-robin pointer on, which four reads of one line show and
  // which is back in place after four grants. The two writes are granted first,
  // so the first one's mark copy meets the first read's table update and must
  // keep the second write's mark. That line is then made the victim of a miss,
  // which must write it back. The model cannot know the order of the writes, so
  // the tree is set again first by touching every way. The reads of each burst
  // are of one line, so their order leaves nothing open.
  task automatic plru_mark_pair(set_model model, line_t lines[6], set_model other);
    set_model models[4];
    line_t    burst[4];
    int       order[4];
    int       pointer;
    int       way;
    int       unused;
    models = '{model, model, model, model};
    burst = '{lines[2], lines[2], lines[2], lines[2]};
    plru_burst(models, burst, 2'b00, 0, pointer);
    models = '{model, model, other, other};
    burst = '{lines[0], lines[1], other.lines[0], other.lines[0]};
    plru_burst(models, burst, 2'b10, pointer, unused);

    // touch the second write's way, then its sibling, then the other half
    way = model.find(lines[1]);
    order = '{way, way ^ 1, way ^ 2, way ^ 3};
    foreach (order[i])
      plru_one(model, model.lines[order[i]], 0, 1);
    if (model.victim() != way)
      fail("pseudo-LRU model: the touches did not make the written line the victim");
    plru_one(model, lines[4], 0, 1);
  endtask

  task automatic plru_marks(set_model upper, line_t upper_lines[6], set_model lower, line_t lower_lines[6]);
    while (plru_hold)
      @(core_tick);
    plru_hold = 1;
    while (plru_inflight != 0)
      @(core_tick);
    wait_cycles(4);
    plru_mark_pair(upper, upper_lines, lower);
    plru_mark_pair(lower, lower_lines, upper);
    plru_hold = 0;
  endtask

  // Sets s and s - 32 of a bank: four lines fill each, two are written and a
  // fifth evicts one of them, then six lines share each set, one access at a
  // time or in pairs.
  task automatic plru_pair(int bank, int set, bit first);
    set_model upper;
    set_model lower;
    line_t    upper_lines[6];
    line_t    lower_lines[6];
    upper = new();
    lower = new();
    for (int i = 0; i < 6; i++) begin
      upper_lines[i] = make_line(new_tag(), 6'(set), 3'(bank));
      lower_lines[i] = make_line(new_tag(), 6'(set - 32), 3'(bank));
    end

    // The first two misses after the walk land one cycle apart; whichever
    // replay comes first, the tree ends the same.
    if (first) begin
      plru_two(upper, upper_lines[0], 0, upper, upper_lines[1], 0);
      plru_started[bank] = 1;
    end
    else begin
      plru_one(upper, upper_lines[0], 0);
      plru_one(upper, upper_lines[1], 0);
    end
    for (int i = 2; i < 4; i++)
      plru_one(upper, upper_lines[i], 0);
    for (int i = 0; i < 4; i++)
      plru_one(lower, lower_lines[i], 0);
    plru_marks(upper, upper_lines, lower, lower_lines);

    for (int k = 0; k < 6; k++) begin
      if (chance(50))
        plru_two(upper, upper_lines[urange(0, 5)], chance(50), lower, lower_lines[urange(0, 5)], chance(50));
      else if (chance(50))
        plru_one(upper, upper_lines[urange(0, 5)], chance(35));
      else
        plru_one(lower, lower_lines[urange(0, 5)], chance(35));
    end
  endtask

  // Set 63 takes the first accesses after the walk; four pairs of a bank run at once.
  task automatic plru_part(int bank, int part);
    if (part != 0)
      while (!plru_started[bank])
        @(core_tick);
    for (int i = 0; i < 8; i++)
      plru_pair(bank, 63 - part - 4 * i, part == 0 && i == 0);
  endtask

  task automatic plru_all();
    plru_finished = 0;
    plru_hold = 0;
    plru_inflight = 0;
    plru_misses = 0;
    plru_dirty = 0;
    for (int b = 0; b < 8; b++)
      plru_started[b] = 0;
    for (int b = 0; b < 8; b++)
      for (int p = 0; p < 4; p++) begin
        automatic int bank = b;
        automatic int part = p;
        fork
          begin
            plru_part(bank, part);
            plru_finished++;
          end
        join_none
      end
    while (plru_finished < 32)
      @(core_tick);
    note($sformatf("pseudo-LRU: 512 sets, %0d misses, %0d dirty victims", plru_misses, plru_dirty));
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-LRU state across a tag write of its set
  // ---------------------------------------------------------------------------

  // The mark copy of a write hit writes its set's tag in S while reads of
  // another set hold the bank's last table update. The copy must leave its
  // set's tree as the write left it. Each set fills in the order 0, 2, 1, 3
  // from the walk; the write touches way 3 and the reads way 1 of the other
  // set, so the two trees choose different victims, and a miss in the written
  // set followed by reads of its old lines shows which way was taken.
  localparam int COPY_SET = 30;

  set_model copy_models[8];
  set_model read_models[8];
  line_t    copy_spare[8];

  task automatic copy_fill(int bank);
    set_model model;
    set_model other;
    bit [5:0] set;
    set_taken[{3'(bank), 6'(COPY_SET)}] = 1;
    set = fresh_set(bank);
    model = new();
    other = new();
    copy_models[bank] = model;
    read_models[bank] = other;
    copy_spare[bank] = make_line(new_tag(), 6'(COPY_SET), 3'(bank));
    for (int i = 0; i < 4; i++)
      plru_one(model, make_line(new_tag(), 6'(COPY_SET), 3'(bank)), 0, 1);
    for (int i = 0; i < 4; i++)
      plru_one(other, make_line(new_tag(), set, 3'(bank)), 0, 1);
  endtask

  task automatic copy_burst(int bank);
    plru_step steps[4];
    longint   start;
    drain();
    start = cycle + 2;
    steps[0] = plru_predict(copy_models[bank], copy_models[bank].lines[3], 1);
    steps[0].r = send(0, 1, line_addr(copy_models[bank].lines[3], 0), rand128(), start);
    for (int p = 1; p < 4; p++) begin
      steps[p] = plru_predict(read_models[bank], read_models[bank].lines[1], 0);
      steps[p].r = send(p, 0, line_addr(read_models[bank].lines[1], p), 0, start + 1);
    end
    foreach (steps[i]) begin
      wait_req(steps[i].r);
      plru_check(steps[i]);
    end
  endtask

  task automatic copy_evict(int bank);
    line_t old[4];
    old = copy_models[bank].lines;
    plru_one(copy_models[bank], copy_spare[bank], 0, 1);
    foreach (old[i])
      plru_one(copy_models[bank], old[i], 0, 1);
  endtask

  int copy_done;

  task automatic lru_across_copy();
    copy_done = 0;
    for (int b = 0; b < 8; b++) begin
      automatic int bank = b;
      fork
        begin
          copy_fill(bank);
          copy_done++;
        end
      join_none
    end
    while (copy_done < 8)
      @(core_tick);
    for (int b = 0; b < 8; b++)
      copy_burst(b);
    for (int b = 0; b < 8; b++) begin
      automatic int bank = b;
      fork
        begin
          copy_evict(bank);
          copy_done++;
        end
      join_none
    end
    while (copy_done < 16)
      @(core_tick);
  endtask

  task automatic run_hints();
    watchdog_cycles = 120000;
    startup();
    for (int keep = 0; keep < 4; keep++)
      forced_victim(keep, keep);
    all_hinted();
    hint_not_resident();
    for (int gap = 0; gap < 6; gap++)
      write_then_evict(gap);
    two_misses_one_way();
    drain();

    // an empty cache, so every set starts from the walk
    power_down(1);
    power_up();
    l2_r_min = 2;
    l2_r_max = 8;
    l2_b_min = 2;
    l2_b_max = 10;
    plru_all();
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
