// ===========================================================================
// rpc_tb_test_errors.sv : ECC, poison, AXI errors and tag parity
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_test_errors;

  import rpc_tb_pkg::*;

  localparam bit [31:0] ERR_UNCORRECTABLE = 32'h01;
  localparam bit [31:0] ERR_POISON        = 32'h02;
  localparam bit [31:0] ERR_TAG           = 32'h04;
  localparam bit [31:0] ERR_AXI_READ      = 32'h08;
  localparam bit [31:0] ERR_AXI_WRITE     = 32'h10;

  function automatic bit [31:0] inject_word(int kind, int bank, int position = 0);
    return (32'(position) << 16) | 32'h100 | (32'(bank) << 4) | 32'(kind);
  endfunction

  // The command crosses to the core through a handshake of a few ring cycles.
  task automatic arm(int kind, int bank);
    ring_write(R_INJECT, inject_word(kind, bank));
    wait_ring(12);
  endtask

  task automatic expect_error_address(bit [39:0] addr);
    ring_expect(R_ERR_ADDR_LO, 32'hFFFF_FFF0, addr[31:0], "ERR_ADDR_LO");
    ring_expect(R_ERR_ADDR_HI, 32'h0000_00FF, {24'h0, addr[39:32]}, "ERR_ADDR_HI");
  endtask

  // Events of earlier reads reach the ring registers up to 8 ring cycles late,
  // so wait for them before the clear, or they set their bits again after it.
  task automatic clear_errors();
    wait_ring(12);
    ring_write(R_ERR_STATUS, 32'h1F);
    ring_expect(R_ERR_STATUS, 32'h1F, 0, "ERR_STATUS after a write of ones");
  endtask

  // ---------------------------------------------------------------------------
  // SEC-DED
  // ---------------------------------------------------------------------------

  task automatic single_and_double(ref line_t double_line);
    line_t     line;
    request    r;
    bit [31:0] value;

    // kind 0 clears at once and corrupts nothing
    line = fresh_line(3, fresh_set(3));
    fill_lines('{line}, 0);
    ring_write(R_INJECT, inject_word(0, 3));
    ring_expect(R_INJECT, 32'h100, 0, "INJECT arm of kind 0");
    access(0, 1, line_addr(line, 0), rand128(), r);
    access(1, 0, line_addr(line, 0), 0, r);

    // one bit: corrected, counted on every read
    ring_write(R_CORR_COUNT, 0);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 0, "CORR_COUNT after a write");
    arm(1, 3);
    inject_next[3] = 1;
    access(2, 1, line_addr(line, 1), rand128(), r);
    ring_expect(R_INJECT, 32'h177, 32'h31, "INJECT after a single-bit injection");
    access(3, 0, line_addr(line, 1), 0, r);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 1, "CORR_COUNT after one corrected read");
    access(0, 0, line_addr(line, 1), 0, r);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 2, "CORR_COUNT after a second corrected read");
    ring_expect(R_ERR_STATUS, 32'h1F, 0, "ERR_STATUS after corrected reads");
    ring_write(R_CORR_COUNT, 32'h1234);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 0, "CORR_COUNT after a write");

    // two bits: returned as read with rsp_err, address recorded
    double_line = fresh_line(3, fresh_set(3));
    fill_lines('{double_line}, 0);
    arm(2, 3);
    inject_next[3] = 2;
    access(1, 1, line_addr(double_line, 2), rand128(), r);
    ring_expect(R_INJECT, 32'h177, 32'h32, "INJECT after a double-bit injection");
    access(2, 0, line_addr(double_line, 2) | 40'h7, 0, r);
    if (!r.rsp_err)
      fail("a double-bit error was answered without rsp_err");
    ring_expect(R_ERR_STATUS, ERR_UNCORRECTABLE, ERR_UNCORRECTABLE, "ERR_STATUS uncorrectable bit");
    expect_error_address(line_addr(double_line, 2));
    ring_write(R_ERR_STATUS, ERR_POISON);
    ring_expect(R_ERR_STATUS, ERR_UNCORRECTABLE, ERR_UNCORRECTABLE, "ERR_STATUS bit 0 after clearing bit 1 only");
    ring_write(R_ERR_STATUS, ERR_UNCORRECTABLE);
    ring_expect(R_ERR_STATUS, ERR_UNCORRECTABLE, 0, "ERR_STATUS bit 0 after writing a one to it");
    access(3, 0, line_addr(double_line, 2), 0, r);
    access(0, 0, line_addr(double_line, 3), 0, r);
  endtask

  // ---------------------------------------------------------------------------
  // Poison and AXI errors from the L2
  // ---------------------------------------------------------------------------

  task automatic l2_errors(ref line_t poisoned, ref line_t slverr, ref line_t bad_write);
    request r;
    line_t  decerr;

    poisoned = fresh_line(4, fresh_set(4));
    slverr = fresh_line(5, fresh_set(5));
    decerr = fresh_line(5, fresh_set(5));
    bad_write = fresh_line(6, fresh_set(6));
    l2_poison[{poisoned, 2'd2}] = 1;
    l2_rresp[{slverr, 2'd3}] = 2'b10;
    l2_rresp[{decerr, 2'd0}] = 2'b11;
    l2_bresp[bad_write] = 2'b10;
    clear_errors();

    access(0, 0, line_addr(poisoned, 2), 0, r);
    if (!r.rsp_err)
      fail("a beat filled with RUSER set was answered without rsp_err");
    ring_expect(R_ERR_STATUS, 32'h1F, ERR_POISON, "ERR_STATUS after a poisoned read");
    expect_error_address(line_addr(poisoned, 2));
    access(1, 0, line_addr(poisoned, 0), 0, r);
    access(2, 1, line_addr(poisoned, 0), rand128(), r);

    access(3, 0, line_addr(slverr, 3), 0, r);
    ring_expect(R_ERR_STATUS, ERR_AXI_READ, ERR_AXI_READ, "ERR_STATUS after SLVERR on a read");
    access(0, 0, line_addr(slverr, 1), 0, r);
    access(1, 0, line_addr(decerr, 0), 0, r);
    access(2, 1, line_addr(slverr, 3), rand128(), r);
    access(3, 0, line_addr(slverr, 3), 0, r);

    access(0, 1, line_addr(bad_write, 1), rand128(), r);
  endtask

  // ---------------------------------------------------------------------------
  // Tag parity
  // ---------------------------------------------------------------------------

  // The bad tag is written by a fill, so the request that caused it already sees the error.
  task automatic parity_on_fill(ref line_t lines[$], ref line_t spare);
    bit [5:0] set;
    line_t    line;
    line_t    outside;
    request   r;
    longint   since;
    set = fresh_set(6);
    lines.delete();
    for (int i = 0; i < 3; i++)
      lines.push_back(fresh_line(6, set));
    spare = fresh_line(6, set);
    outside = fresh_line(6, fresh_set(6));
    // dirty by write misses, so that no dirty mark waits for a tag write
    access(0, 1, line_addr(lines[0], 0), rand128(), r);
    access(1, 1, line_addr(lines[1], 3), rand128(), r);
    drain(20000, 100);

    arm(3, 6);
    r = send(0, 0, line_addr(lines[2], 1));
    r.tagerr = 1;
    wait_req(r);
    ring_expect(R_INJECT, 32'h100, 0, "INJECT arm after a tag parity injection");
    tagerr_from[setkey_of_line(lines[2])] = cycle;
    ring_expect(R_TAG_ERR, 32'hFF, 32'h40, "TAG_ERR after a parity error in bank 6");
    ring_expect(R_ERR_STATUS, ERR_TAG, ERR_TAG, "ERR_STATUS tag parity bit");

    since = cycle;
    access(1, 0, line_addr(lines[0], 0), 0, r);
    access(2, 1, line_addr(lines[1], 2), rand128(), r);
    access(3, 0, line_addr(lines[1], 2), 0, r);
    access(0, 0, line_addr(spare, 0), 0, r);
    access(1, 1, line_addr(spare, 1), rand128(), r);
    if (count_ar(spare, since) != 0)
      fail("a miss was allocated in a set with a tag parity error");
    access(2, 0, line_addr(outside, 0), 0, r);
    if (r.rsp_err)
      fail("a set without a parity error answered with rsp_err");
  endtask

  // The mark copy of a write hit writes the bad tag, so the way in error is dirty.
  task automatic parity_on_mark(ref line_t line);
    request r;
    line = fresh_line(7, fresh_set(7));
    fill_lines('{line}, 0);
    drain(20000, 100);
    arm(3, 7);
    access(0, 1, line_addr(line, 0), rand128(), r);
    ring_expect(R_INJECT, 32'h100, 0, "INJECT arm after the dirty mark's tag write", 30);
    tagerr_from[setkey_of_line(line)] = cycle;
    access(1, 0, line_addr(line, 1), 0, r);
    ring_expect(R_TAG_ERR, 32'hFF, 32'hC0, "TAG_ERR with banks 6 and 7 in error");
  endtask

  // ---------------------------------------------------------------------------
  // Every decoder of every bank, at every position
  // ---------------------------------------------------------------------------

  longint corr_expected;

  // Bits b and (b+1) mod 32 of every payload word.
  function automatic bit [127:0] pair_bits(int position);
    bit [31:0] word;
    word = (32'h1 << position) | (32'h1 << ((position + 1) % 32));
    return {word, word, word, word};
  endfunction

  // One injected write and one read of the beat. A single error in each word
  // is corrected and counted four times; a double one is returned as read.
  task automatic inject_and_read(int kind, int bank, int position, line_t line, int beat);
    request r;
    ring_write(R_INJECT, inject_word(kind, bank, position));
    wait_ring(8);
    inject_next[bank] = kind == 5 ? 5 : 4;
    inject_flip[bank] = pair_bits(position);
    access(urange(0, 3), 1, line_addr(line, beat), rand128(), r);
    inject_next[bank] = 0;
    ring_expect(R_INJECT, 32'h1F_0177, (32'(position) << 16) | (32'(bank) << 4) | 32'(kind), $sformatf("INJECT after kind %0d at bit %0d in bank %0d", kind, position, bank));
    access(urange(0, 3), 0, line_addr(line, beat), 0, r);
    if (kind == 5 && !r.rsp_err)
      fail($sformatf("bank %0d: bits %0d and %0d of every word inverted, answered without rsp_err", bank, position, (position + 1) % 32));
    if (kind != 5 && r.rsp_err)
      fail($sformatf("bank %0d: a kind %0d error at bit %0d was answered with rsp_err", bank, kind, position));
    if (kind != 5)
      corr_expected += 4;
  endtask

  task automatic every_decoder();
    line_t line;
    request r;
    ring_write(R_CORR_COUNT, 0);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 0, "CORR_COUNT after a write");
    corr_expected = 0;
    for (int b = 0; b < 8; b++) begin
      line = fresh_line(b, fresh_set(b));
      fill_lines('{line}, 0);

      // every data position, then every check bit and the parity bit
      for (int position = 0; position < 32; position++)
        inject_and_read(4, b, position, line, position % 4);
      for (int j = 0; j < 6; j++)
        inject_and_read(7, b, j + 6 * (b % 5), line, j % 4);
      inject_and_read(6, b, b, line, 2);
      ring_expect(R_CORR_COUNT, 32'hFFFF, 32'(corr_expected), $sformatf("CORR_COUNT after the single errors of bank %0d", b));

      // four double errors, each pair of neighbours once over the eight banks
      clear_errors();
      for (int i = 0; i < 4; i++)
        inject_and_read(5, b, 4 * b + i, line, i);
      ring_expect(R_ERR_STATUS, 32'h1F, ERR_UNCORRECTABLE, $sformatf("ERR_STATUS after double errors in bank %0d", b));
      expect_error_address(line_addr(line, 3));
      ring_expect(R_CORR_COUNT, 32'hFFFF, 32'(corr_expected), $sformatf("CORR_COUNT after the double errors of bank %0d", b));

      // a write leaves a good beat, and one double error stays for the write-back
      for (int i = 1; i < 4; i++)
        access(urange(0, 3), 1, line_addr(line, i), rand128(), r);
      access(urange(0, 3), 0, line_addr(line, 1), 0, r);
    end
    clear_errors();
  endtask

  // ---------------------------------------------------------------------------
  // INJECT written again while a command is on its way to the core
  // ---------------------------------------------------------------------------

  // A spacing counts ring_clk edges between the edges that execute two writes.
  // Every new arm is kind 2 at bit 7.
  localparam bit [127:0] WORD0_BITS_7_8 = 128'h180;

  line_t command_lines[$];

  function automatic bit [31:0] inject_value(int kind, int bank, int position, bit armed);
    return (32'(position) << 16) | (32'(armed) << 8) | (32'(bank) << 4) | 32'(kind);
  endfunction

  task automatic inject_expect(bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(R_INJECT, value);
    if ((value & 32'h1F_0177) != expected)
      fail($sformatf("%s: INJECT reads %h, expected %h", what, value & 32'h1F_0177, expected));
  endtask

  // A write hit to beat 1 to 3 of the bank's line and a read of the beat, which
  // must show the kind 2 error at bits 7 and 8 of word 0 when it is expected.
  // Beat 0 is left for the kind 1 injection.
  task automatic command_write(int bank, bit double, string what);
    bit [39:0]  addr;
    bit [127:0] data;
    bit [127:0] flipped;
    request     r;
    addr = line_addr(command_lines[bank], urange(1, 3));
    data = rand128();
    access(urange(0, 3), 1, addr, data, r);
    access(urange(0, 3), 0, addr, 0, r);
    flipped = r.rsp_data ^ data;
    if (double && (!r.rsp_err || flipped != WORD0_BITS_7_8))
      fail($sformatf("%s: the write into bank %0d read back with rsp_err %0d and bits %h inverted, expected bits 7 and 8 of word 0", what, bank, r.rsp_err, flipped));
    if (!double && (r.rsp_err || flipped != 0))
      fail($sformatf("%s: the write into bank %0d read back with rsp_err %0d and bits %h inverted, expected no error", what, bank, r.rsp_err, flipped));
  endtask

  // The new arm stays until its own write, which takes the error.
  task automatic new_arm_written(int old_bank, int bank, string what);
    inject_expect(inject_value(2, bank, 7, 1), {what, ", before the writes"});
    if (old_bank != bank) begin
      command_write(old_bank, 0, what);
      wait_ring(12);
      inject_expect(inject_value(2, bank, 7, 1), {what, ", after the write into the old bank"});
    end
    command_write(bank, 1, what);
    ring_expect(R_INJECT, 32'h1F_0177, inject_value(2, bank, 7, 0), {what, ", after the write into its bank"});
  endtask

  // The kind 2 arm is executed spacing edges after the injected write is
  // answered. The write is sent just after a ring_clk falling edge, so that it
  // is answered in the high phase that follows and edge 1 can still be reached.
  task automatic arm_after_injection(int bank, int spacing);
    string     what;
    request    r;
    bit [39:0] addr;
    what = $sformatf("INJECT kind 2 armed %0d ring edges after a kind 1 injection into bank %0d", spacing, bank);
    wait_ring(12);
    ring_write(R_CORR_COUNT, 0);
    ring_write(R_INJECT, inject_value(1, bank, 3, 1));
    model_inject(bank, 1);
    wait_ring(16);
    addr = line_addr(command_lines[bank], 0);
    @(ring_tick);
    r = send(urange(0, 3), 1, addr, rand128(), cycle + 2);
    wait_req(r);
    model_inject(bank, 5, WORD0_BITS_7_8);
    ring_write_at(R_INJECT, inject_value(2, bank, 7, 1), r.answer_ring_edge + spacing);
    wait_ring(16);
    new_arm_written(bank, bank, what);
    access(urange(0, 3), 0, addr, 0, r);
    ring_expect(R_CORR_COUNT, 32'hFFFF, 1, {what, ": CORR_COUNT after reading the kind 1 beat"});
  endtask

  task automatic arm_after_kind0(int bank, int spacing);
    string what;
    what = $sformatf("INJECT kind 2 armed %0d ring edges after a kind 0 arm of bank %0d", spacing, bank);
    model_inject(bank, 5, WORD0_BITS_7_8);
    ring_write_pair(R_INJECT, inject_value(0, bank, 0, 1), inject_value(2, bank, 7, 1), spacing);
    wait_ring(16);
    new_arm_written(bank, bank, what);
  endtask

  // The ring starts a transfer a fixed number of edges after the last one
  // returned. A kind 0 arm clears with the next snapshot, so the edge of the
  // first read that sees it clear is a fixed point of that cadence.
  task automatic cadence_point(output longint point);
    int reads[$];
    bit found;
    ring_write(R_INJECT, 32'h100);
    found = 0;
    point = ring_cycle;
    for (int i = 0; i < 32 && !found; i++) begin
      @(ring_tick);
      #1.0;
      while (!found && reads.size() != 0 && ring_res_done.exists(reads[0])) begin
        if (!ring_res_dropped[reads[0]] && ring_res_data[reads[0]][8] == 1'b0) begin
          found = 1;
          point = ring_exec_edge[reads[0]];
        end
        void'(reads.pop_front());
      end
      if (!found)
        reads.push_back(ring_post(0, R_INJECT, 0));
    end
    if (!found)
      fail("INJECT arm of kind 0 never read clear");
  endtask

  // A kind 5 injection armed and never written, then arm 0 and a new arm.
  // Whether a transfer starts between the two writes depends on where they fall
  // in the transfer cadence, so the pair is placed at four edges of it.
  task automatic arm_after_disarm(int old_bank, int bank, int spacing, int phase);
    string  what;
    longint point;
    what = $sformatf("INJECT kind 2 into bank %0d armed %0d ring edges after arm 0 dropped kind 5 in bank %0d, cadence phase %0d", bank, spacing, old_bank, phase);
    cadence_point(point);
    ring_write_at(R_INJECT, inject_value(5, old_bank, 3, 1), point + 2);
    model_inject(old_bank, 5, pair_bits(3));
    wait_ring(16);
    inject_expect(inject_value(5, old_bank, 3, 1), {what, ", kind 5 armed"});
    model_inject(bank, 5, WORD0_BITS_7_8);
    ring_write_pair(R_INJECT, 32'h0, inject_value(2, bank, 7, 1), spacing, point + 28 + phase);
    wait_ring(16);
    new_arm_written(old_bank, bank, what);
  endtask

  task automatic rewrite_while_armed(int old_bank, int bank, int spacing);
    string what;
    what = $sformatf("INJECT kind 2 into bank %0d written %0d ring edges after kind 5 armed in bank %0d", bank, spacing, old_bank);
    model_inject(bank, 5, WORD0_BITS_7_8);
    ring_write_pair(R_INJECT, inject_value(5, old_bank, 3, 1), inject_value(2, bank, 7, 1), spacing);
    wait_ring(16);
    new_arm_written(old_bank, bank, what);
  endtask

  task automatic command_registers();
    command_lines.delete();
    for (int b = 0; b < 8; b++)
      command_lines.push_back(fresh_line(b, fresh_set(b)));
    fill_lines(command_lines, 0);
    for (int spacing = 1; spacing <= 6; spacing++) begin
      arm_after_injection(spacing, spacing);
      arm_after_kind0((spacing + 4) % 8, spacing);
      for (int phase = 0; phase < 4; phase++) begin
        arm_after_disarm((spacing + phase) % 8, (spacing + phase + 3) % 8, spacing, phase);
        arm_after_disarm((spacing + phase + 1) % 8, (spacing + phase + 1) % 8, spacing, phase);
      end
      rewrite_while_armed((spacing + 5) % 8, spacing, spacing);
      rewrite_while_armed(spacing - 1, spacing - 1, spacing);
    end
    rewrite_while_armed(2, 6, 16);
    rewrite_while_armed(4, 4, 16);
    clear_errors();
  endtask

  task automatic run();
    line_t     double_line;
    line_t     poisoned;
    line_t     slverr;
    line_t     bad_write;
    line_t     parity_lines[$];
    line_t     spare;
    line_t     dirty_bad;
    longint    since;
    request    r;
    bit [31:0] value;

    watchdog_cycles = 200000;
    startup();
    clear_errors();
    single_and_double(double_line);
    l2_errors(poisoned, slverr, bad_write);
    parity_on_fill(parity_lines, spare);
    parity_on_mark(dirty_bad);

    // Power cycle: the flush sends bad beats with WUSER, skips the ways in error
    // and reports the write error; the walk clears the parity errors.
    drain();
    since = cycle;
    ring_read(R_ERR_STATUS, value);
    forget_line(dirty_bad);
    power_down(1);
    if (count_aw(dirty_bad, since) != 0)
      fail("a dirty way with bad tag parity was written back");
    if (l2_data({dirty_bad, 2'd0}) != l2_initial({dirty_bad, 2'd0}))
      fail("the L2 copy of a way with bad tag parity changed");
    ring_expect(R_ERR_STATUS, ERR_AXI_WRITE, ERR_AXI_WRITE, "ERR_STATUS after BRESP SLVERR");
    power_up();
    ring_expect(R_TAG_ERR, 32'hFF, 0, "TAG_ERR after the power-up walk");

    // after the walk every line comes back from the L2
    access(0, 0, line_addr(double_line, 2), 0, r);
    if (!r.rsp_err)
      fail("a written-back double-bit error came back from the L2 as good data");
    ring_expect(R_ERR_STATUS, ERR_POISON, ERR_POISON, "ERR_STATUS after reading the written-back double error");
    access(1, 1, line_addr(double_line, 2), rand128(), r);
    access(2, 0, line_addr(double_line, 2), 0, r);
    access(3, 0, line_addr(poisoned, 2), 0, r);
    access(0, 0, line_addr(poisoned, 0), 0, r);
    access(1, 0, line_addr(bad_write, 1), 0, r);
    foreach (parity_lines[i])
      access(i % 4, 0, line_addr(parity_lines[i], 2), 0, r);
    access(2, 0, line_addr(spare, 1), 0, r);
    access(3, 0, line_addr(dirty_bad, 0), 0, r);
    clear_errors();
    every_decoder();
    command_registers();
    drain();
  endtask

  initial begin
    while (!start_flag)
      @(core_tick);
    if (test_name == "errors") begin
      run();
      test_done = 1;
    end
  end

endmodule
