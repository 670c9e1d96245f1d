// ===========================================================================
// rpc_tb_test_traffic.sv : workload and random traffic runs
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_traffic;

  import rpc_tb_pkg::*;

  bit [24:0] base_tag;

  // Tags that differ from one base in single bits, so that every tag bit is compared.
  function automatic bit [24:0] tag_variant(int k);
    if (k == 0)
      return base_tag;
    return base_tag ^ (25'h1 << ((k * 7 + int'(urand() % 3)) % 25));
  endfunction

  function automatic void distinct_sets(output bit [5:0] sets[4]);
    bit used[64];
    for (int i = 0; i < 64; i++)
      used[i] = 0;
    for (int i = 0; i < 4; i++) begin
      int s;
      do
        s = urange(0, 63);
      while (used[s]);
      used[s] = 1;
      sets[i] = 6'(s);
    end
  endfunction

  function automatic real rate(longint count, longint cycles);
    if (cycles <= 0)
      return 0.0;
    return real'(count) / real'(cycles);
  endfunction

  // ---------------------------------------------------------------------------
  // Workload: fill, four-port hit window, then mixed traffic
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    localparam int WINDOW = 1000;
    line_t     ws[8][16];
    line_t     extra[$];
    bit [5:0]  sets[4];
    request    list[$];
    request    r;
    longint    start;
    longint    first;
    longint    run_first;
    longint    run_cycles;
    longint    reads0;
    longint    writes0;
    longint    ar0;
    longint    aw0;
    longint    hints0;
    longint    count;
    longint    accepted;
    real       bytes;

    watchdog_cycles = 40000;
    l2_r_min = 8;
    l2_r_max = 24;
    l2_b_min = 4;
    l2_b_max = 16;
    l2_ar_stall_pct = 10;
    l2_aw_stall_pct = 10;
    l2_w_stall_pct = 10;
    startup();
    run_first = cycle;
    reads0 = total_reads;
    writes0 = total_writes;
    ar0 = total_ar;
    aw0 = total_aw;
    hints0 = total_hints;

    // working set: four full sets per bank
    base_tag = 25'(urand());
    for (int b = 0; b < 8; b++) begin
      distinct_sets(sets);
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < 4; w++)
          ws[b][4 * s + w] = make_line(tag_variant(w), sets[s], 3'(b));
    end

    // fill it, then dirty a quarter of it
    for (int i = 0; i < 16; i++)
      for (int b = 0; b < 8; b++)
        list.push_back(send(b % 4, 0, line_addr(ws[b][i], urange(0, 3))));
    wait_all(list);
    list.delete();
    for (int i = 0; i < 16; i += 4)
      for (int b = 0; b < 8; b++)
        list.push_back(send((b + 1) % 4, 1, line_addr(ws[b][i], urange(0, 3)), rand128()));
    wait_all(list);
    list.delete();
    drain(20000, 64);

    // window: every port every cycle, four different banks
    start = cycle + 2;
    for (int c = 0; c < WINDOW + 24; c++)
      for (int p = 0; p < 4; p++) begin
        int b;
        b = (2 * p + c) % 8;
        r = send(p, 0, line_addr(ws[b][(c / 2 + 5 * p) % 16], c % 4), 0, start);
        r.window = 1;
        list.push_back(r);
      end
    wait_all(list);
    first = list[0].accept_edge;
    foreach (list[i])
      if (list[i].accept_edge < first)
        first = list[i].accept_edge;
    count = 0;
    accepted = 0;
    foreach (list[i])
      if (list[i].accept_edge >= first && list[i].accept_edge < first + WINDOW) begin
        accepted++;
        if (list[i].done && !list[i].rsp_err)
          count++;
      end
    bytes = 16.0 * real'(count) / real'(WINDOW);
    $display("FIGURE hit_bytes_per_cycle %0.3f", bytes);
    $display("FIGURE window_cycles %0d", WINDOW);
    $display("FIGURE window_start_ns %0.1f", real'(first) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(first + WINDOW) * period_ns);
    // each read hit reads one data and one check macro and all four tag macros of its bank
    $display("FIGURE window_data_reads_per_cycle %0.3f", rate(count, WINDOW));
    $display("FIGURE window_check_reads_per_cycle %0.3f", rate(count, WINDOW));
    $display("FIGURE window_tag_reads_per_cycle %0.3f", rate(4 * accepted, WINDOW));
    if (bytes < 64.0)
      fail($sformatf("read hits on four banks returned %0.3f bytes per cycle, fewer than 64", bytes));
    list.delete();

    // mixed traffic with misses, fills and write-backs
    for (int b = 0; b < 8; b++) begin
      distinct_sets(sets);
      for (int w = 0; w < 6; w++)
        extra.push_back(make_line(tag_variant(w), sets[0], 3'(b)));
      extra.push_back(make_line(tag_variant(5), 6'(ws[b][0][8:3]), 3'(b)));
    end
    pool.delete();
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 16; i++)
        pool.push_back(ws[b][i]);
    foreach (extra[i])
      pool.push_back(extra[i]);
    gen_write_pct = 30;
    gen_idle_pct = 5;
    hint_pct = 2;
    hint_random = 1;
    for (int p = 0; p < 4; p++)
      gen_random[p] = 1;
    wait_cycles(2500);
    for (int p = 0; p < 4; p++)
      gen_random[p] = 0;
    hint_random = 0;
    drain();

    // macro accesses over the run, derived from the ports
    run_cycles = cycle - run_first;
    $display("FIGURE data_reads_per_cycle %0.3f", rate((total_reads - reads0) + 4 * (total_aw - aw0), run_cycles));
    $display("FIGURE data_writes_per_cycle %0.3f", rate((total_writes - writes0) + 4 * (total_ar - ar0), run_cycles));
    $display("FIGURE check_reads_per_cycle %0.3f", rate((total_reads - reads0) + 4 * (total_aw - aw0), run_cycles));
    $display("FIGURE check_writes_per_cycle %0.3f", rate((total_writes - writes0) + 4 * (total_ar - ar0), run_cycles));
    $display("FIGURE tag_reads_per_cycle %0.3f", rate(4 * ((total_reads - reads0) + (total_writes - writes0) + (total_ar - ar0) + (total_hints - hints0)), run_cycles));
    $display("FIGURE tag_writes_per_cycle %0.3f", rate(2 * (total_ar - ar0), run_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic run_random();
    bit [5:0] sets[4];
    int       sizes[3] = '{4, 5, 7};
    line_t    line;

    watchdog_cycles = 60000;

    // even seeds get a fast L2 with more stalls, odd seeds a slow one
    if (seed % 2 == 0) begin
      l2_r_min = 1;
      l2_r_max = 6;
      l2_b_min = 1;
      l2_b_max = 5;
      l2_ar_stall_pct = 35;
      l2_aw_stall_pct = 35;
      l2_w_stall_pct = 35;
      l2_r_gap_pct = 30;
    end
    startup();
    base_tag = 25'(urand());
    pool.delete();
    for (int b = 0; b < 8; b++) begin
      distinct_sets(sets);
      for (int s = 0; s < 3; s++)
        for (int w = 0; w < sizes[s]; w++)
          pool.push_back(make_line(tag_variant(w), sets[s], 3'(b)));
    end

    // poisoned and failing L2 locations
    line = pool[urange(0, pool.size() - 1)];
    l2_poison[{line, 2'(urange(0, 3))}] = 1;
    line = pool[urange(0, pool.size() - 1)];
    l2_poison[{line, 2'(urange(0, 3))}] = 1;
    line = pool[urange(0, pool.size() - 1)];
    l2_rresp[{line, 2'(urange(0, 3))}] = 2'b10;
    line = pool[urange(0, pool.size() - 1)];
    l2_rresp[{line, 2'(urange(0, 3))}] = 2'b11;
    l2_bresp[pool[urange(0, pool.size() - 1)]] = 2'b10;

    gen_write_pct = 35;
    gen_idle_pct = 10;
    hint_pct = 4;
    hint_random = 1;
    for (int phase = 0; phase < 20; phase++) begin
      for (int p = 0; p < 4; p++)
        gen_random[p] = 1;
      gen_bank_lock = phase % 3 == 2 ? urange(0, 7) : -1;
      wait_cycles(urange(300, 700));
      if (phase % 2 == 1) begin
        for (int p = 0; p < 4; p++)
          gen_random[p] = 0;
        wait_cycles(urange(20, 120));
      end
    end
    gen_bank_lock = -1;
    for (int p = 0; p < 4; p++)
      gen_random[p] = 0;
    hint_random = 0;
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
    if (test_name == "random") begin
      run_random();
      test_done = 1;
    end
  end

endmodule
