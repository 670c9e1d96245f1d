// ===========================================================================
// bank_tb.sv : unit testbench of rpc_bank with a top and L2 model
// ===========================================================================

`timescale 1ns / 1ps

module bank_tb;

  parameter int STAGING = 2;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [1:0]   req_port = '0;
  logic [5:0]   req_id = '0;
  logic [24:0]  req_tag = '0;
  logic [5:0]   req_set = '0;
  logic [1:0]   req_beat = '0;
  logic [127:0] req_wdata = '0;
  logic         slot_grant = 1'b0;
  logic         slot_grant_replay = 1'b0;
  logic [1:0]   slot_grant_port = '0;
  logic         rsp_valid;
  logic [1:0]   rsp_port;
  logic         rsp_write;
  logic [5:0]   rsp_id;
  logic [127:0] rsp_data;
  logic         rsp_err;
  logic         slot_req;
  logic         slot_replay;
  logic [1:0]   slot_port;
  logic         slot_stop;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [24:0]  miss_tag;
  logic [5:0]   miss_set;
  logic [1:0]   miss_stage;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_stage = '0;
  logic [127:0] fill_data = '0;
  logic         fill_poison = 1'b0;
  logic         fill_last = 1'b0;
  logic         wb_valid;
  logic         wb_ready = 1'b0;
  logic [24:0]  wb_tag;
  logic [5:0]   wb_set;
  logic [1:0]   wb_stage;
  logic         wb_data_valid;
  logic         wb_data_ready = 1'b0;
  logic [127:0] wb_data;
  logic         wb_poison;
  logic         wb_last;
  logic         wb_done = 1'b0;
  logic [1:0]   wb_done_stage = '0;
  logic         ctl_walk = 1'b0;
  logic         ctl_flush = 1'b0;
  logic         ctl_bist = 1'b0;
  logic         ctl_hint_valid = 1'b0;
  logic [24:0]  ctl_hint_tag = '0;
  logic [5:0]   ctl_hint_set = '0;
  logic         ctl_inject_arm = 1'b0;
  logic [2:0]   ctl_inject_kind = '0;
  logic [4:0]   ctl_inject_bit = '0;
  logic         sts_hint_ready;
  logic         sts_walk_done;
  logic         sts_flush_done;
  logic         sts_bist_done;
  logic [11:0]  sts_bist_fail;
  logic         sts_idle;
  logic         sts_inject_done;
  logic [2:0]   sts_corr;
  logic         sts_err_valid;
  logic         sts_err_poison;
  logic [24:0]  sts_err_tag;
  logic [5:0]   sts_err_set;
  logic [1:0]   sts_err_beat;
  logic         sts_tag_err;
  logic [1:0]   scan_out;

  rpc_bank #(
    .STAGING_LINES (STAGING)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_port          (req_port),
    .req_id            (req_id),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_beat          (req_beat),
    .req_wdata         (req_wdata),
    .slot_grant        (slot_grant),
    .slot_grant_replay (slot_grant_replay),
    .slot_grant_port   (slot_grant_port),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_write         (rsp_write),
    .rsp_id            (rsp_id),
    .rsp_data          (rsp_data),
    .rsp_err           (rsp_err),
    .slot_req          (slot_req),
    .slot_replay       (slot_replay),
    .slot_port         (slot_port),
    .slot_stop         (slot_stop),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_tag          (miss_tag),
    .miss_set          (miss_set),
    .miss_stage        (miss_stage),
    .fill_valid        (fill_valid),
    .fill_stage        (fill_stage),
    .fill_data         (fill_data),
    .fill_poison       (fill_poison),
    .fill_last         (fill_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_tag            (wb_tag),
    .wb_set            (wb_set),
    .wb_stage          (wb_stage),
    .wb_data_valid     (wb_data_valid),
    .wb_data_ready     (wb_data_ready),
    .wb_data           (wb_data),
    .wb_poison         (wb_poison),
    .wb_last           (wb_last),
    .wb_done           (wb_done),
    .wb_done_stage     (wb_done_stage),
    .ctl_walk          (ctl_walk),
    .ctl_flush         (ctl_flush),
    .ctl_bist          (ctl_bist),
    .ctl_hint_valid    (ctl_hint_valid),
    .ctl_hint_tag      (ctl_hint_tag),
    .ctl_hint_set      (ctl_hint_set),
    .ctl_inject_arm    (ctl_inject_arm),
    .ctl_inject_kind   (ctl_inject_kind),
    .ctl_inject_bit    (ctl_inject_bit),
    .sts_hint_ready    (sts_hint_ready),
    .sts_walk_done     (sts_walk_done),
    .sts_flush_done    (sts_flush_done),
    .sts_bist_done     (sts_bist_done),
    .sts_bist_fail     (sts_bist_fail),
    .sts_idle          (sts_idle),
    .sts_inject_done   (sts_inject_done),
    .sts_corr          (sts_corr),
    .sts_err_valid     (sts_err_valid),
    .sts_err_poison    (sts_err_poison),
    .sts_err_tag       (sts_err_tag),
    .sts_err_set       (sts_err_set),
    .sts_err_beat      (sts_err_beat),
    .sts_tag_err       (sts_tag_err)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int seed = 1;

  // Knobs the tests set
  int grant_percent = 100;
  int replay_percent = 100;
  int l2_delay = 6;
  int l2_jitter = 10;
  int ready_percent = 70;
  bit hold_slots = 1'b0;
  bit hold_ports = 1'b0;
  bit expect_errors = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("BANK FAIL %0d: %s", cycle, text);
  endtask

  function automatic logic [39:0] address_of(input logic [24:0] tag, input logic [5:0] set, input logic [1:0] beat);
    return {tag, set, 3'b000, beat, 4'b0000};
  endfunction

  function automatic logic [33:0] line_of(input logic [24:0] tag, input logic [5:0] set);
    return {tag, set, 3'b000};
  endfunction

  // L2 initial contents, a function of the address
  function automatic logic [127:0] initial_beat(input logic [39:0] address);
    logic [127:0] value;
    value = {address[39:8] ^ 32'h5a5a_0001, address[39:8] + 32'h1234_5678, ~address[39:8], address[39:8] * 32'd3 + 32'd7};
    return value;
  endfunction

  logic [127:0] l2_memory [logic [39:0]];
  bit           l2_poison [logic [39:0]];
  logic [127:0] shadow    [logic [39:0]];

  function automatic logic [127:0] l2_read(input logic [39:0] address);
    if (l2_memory.exists(address)) return l2_memory[address];
    return initial_beat(address);
  endfunction

  function automatic logic [127:0] expected_beat(input logic [39:0] address);
    if (shadow.exists(address)) return shadow[address];
    return l2_read(address);
  endfunction

  // ==========================================================================
  // Top model: port registers, arbiter and slot grants
  // ==========================================================================

  typedef struct packed {
    logic         write;
    logic [5:0]   id;
    logic [24:0]  tag;
    logic [5:0]   set;
    logic [1:0]   beat;
    logic [127:0] wdata;
  } request_t;

  typedef struct packed {
    request_t    request;
    logic [31:0] granted;
    logic        expect_error;
    logic        check_data;
  } outstanding_t;

  request_t     port_fifo [4][$];
  request_t     port_reg  [4];
  logic [3:0]   port_full = '0;
  logic [3:0]   port_ready = '0;
  outstanding_t outstanding [logic [7:0]];
  logic [5:0]   next_id [4] = '{6'd0, 6'd0, 6'd0, 6'd0};
  int           slot_wait = 0;
  int           arbiter = 0;
  int           last_latency = 0;
  int           held_peak = 0;
  int           copies = 0;
  int           stop_cycles = 0;
  bit           error_next = 1'b0;
  bit           unchecked_next = 1'b0;

  task automatic push(input int port, input logic write, input logic [24:0] tag, input logic [5:0] set, input logic [1:0] beat, input logic [127:0] wdata);
    request_t request;
    request.write = write;
    request.tag = tag;
    request.set = set;
    request.beat = beat;
    request.wdata = write ? wdata : 128'd0;
    request.id = next_id[port];
    next_id[port] = next_id[port] + 6'd1;
    port_fifo[port].push_back(request);
  endtask

  always @(posedge clk) begin
    logic [3:0] full;
    logic       granted;
    logic       stop;
    int         pick;
    full = port_full;
    granted = 1'b0;
    pick = 0;

    // Port registers accept while ready
    for (int port = 0; port < 4; port++) begin
      if (port_ready[port] && !full[port] && port_fifo[port].size() > 0 && !hold_ports) begin
        port_reg[port] = port_fifo[port].pop_front();
        full[port] = 1'b1;
      end
    end

    // One request granted per cycle, round-robin, from registers full before this edge
    for (int offset = 0; offset < 4; offset++) begin
      int port;
      port = (arbiter + offset) % 4;
      if (!granted && port_full[port]) begin
        granted = 1'b1;
        pick = port;
      end
    end

    if (granted) begin
      outstanding_t entry;
      req_valid <= 1'b1;
      req_write <= port_reg[pick].write;
      req_port <= 2'(pick);
      req_id <= port_reg[pick].id;
      req_tag <= port_reg[pick].tag;
      req_set <= port_reg[pick].set;
      req_beat <= port_reg[pick].beat;
      req_wdata <= port_reg[pick].wdata;
      full[pick] = 1'b0;
      arbiter = (pick + 1) % 4;
      entry.request = port_reg[pick];
      entry.granted = cycle;
      entry.expect_error = error_next;
      entry.check_data = !unchecked_next;
      if (outstanding.exists({pick[1:0], port_reg[pick].id})) fail("two requests with one id outstanding");
      outstanding[{pick[1:0], port_reg[pick].id}] = entry;
    end else begin
      req_valid <= 1'b0;
      req_wdata <= 'x;
    end

    // A slot only in a cycle without a port grant
    slot_grant <= 1'b0;
    slot_grant_replay <= 1'b0;
    if (!granted && slot_req && !hold_slots && ($urandom_range(99) < grant_percent)) begin
      slot_grant <= 1'b1;
      slot_grant_replay <= slot_replay && ($urandom_range(99) < replay_percent);
      slot_grant_port <= slot_port;
    end

    // Stops act on the ready registers at the next edge. Held slots suspend
    // the 16-cycle rule, so that a test can order events around a slot.
    slot_wait = (slot_req && !hold_slots && !(!granted && slot_grant)) ? slot_wait + 1 : 0;
    stop = slot_stop || (slot_wait >= 16);
    if (slot_stop) stop_cycles++;
    for (int port = 0; port < 4; port++) begin
      port_ready[port] <= !stop && !full[port];
    end
    port_full <= full;

    if (dut.u_held.count > held_peak) held_peak = dut.u_held.count;
    if (dut.use_op && dut.u_maint.cand_copy_q) copies++;
    if (dut.u_held.enqueue && dut.u_held.count == 4'd8 && !dut.u_held.finish) fail("held-request queue overflow");
  end

  // Response monitor
  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      logic [7:0] key;
      logic [39:0] address;
      outstanding_t entry;
      key = {rsp_port, rsp_id};
      if (!outstanding.exists(key)) begin
        fail($sformatf("response without request, port %0d id %0d", rsp_port, rsp_id));
      end else begin
        entry = outstanding[key];
        outstanding.delete(key);
        address = address_of(entry.request.tag, entry.request.set, entry.request.beat);
        // The grant is registered at edge 0 and the response at edge 3, so a
        // hit is sampled here four edges after its grant.
        last_latency = cycle - entry.granted;
        if (rsp_write != entry.request.write) fail("rsp_write differs from the request");
        if (rsp_err != entry.expect_error && !expect_errors) begin
          fail($sformatf("rsp_err %0d for %h", rsp_err, address));
        end
        if (entry.request.write) begin
          if (rsp_data != 128'd0) fail("write response with data");
          if (!rsp_err) shadow[address] = entry.request.wdata;
        end else if (entry.check_data && !rsp_err && rsp_data != expected_beat(address)) begin
          fail($sformatf("read %h returned %h, expected %h", address, rsp_data, expected_beat(address)));
        end
      end
    end
    if (rst_n && !rsp_valid && (rsp_data != 128'd0 || rsp_err || rsp_write || rsp_id != 6'd0)) begin
      fail("response outputs not zero while idle");
    end
  end

  // Trace of stages S and TD, for debugging
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (dut.use_op) $display("%0d S op walk%0b copy%0b fill%0b inval%0b evict%0b hint%0b flush%0b entry %0d set %0d way %0d beat %0d tagwe %b word %h", cycle, dut.u_maint.cand_walk_q, dut.u_maint.cand_copy_q, dut.op_fill_s, dut.op_inval_s, dut.op_evict_s, dut.op_hint, dut.op_flush, dut.op_entry, dut.op_set, dut.op_way, dut.op_beat, dut.op_tag_write, dut.op_tag_word);
      if (dut.use_replay) $display("%0d S replay own%0b index %0d", cycle, dut.replay_own, dut.replay_index);
      if (dut.access) $display("%0d TD req%0b held%0b own%0b w%0b tag %h set %0d beat %0d match %b valid %b dirty %b mark %b pend %0b served %0b alloc %0b way %0d enq %0b copy %0b", cycle, dut.td_req_q, dut.td_held_q, dut.td_own_q, dut.td_write_q, dut.td_tag_q, dut.td_set_q, dut.td_beat_q, dut.match, dut.tag_valid, dut.tag_dirty, dut.line_mark, dut.pending, dut.served, dut.alloc_miss, dut.alloc_way, dut.enqueue, dut.copy_capture);
      if (dut.td_flush_q) $display("%0d TD flush set %0d valid %b dirty %b mark %b alloc %0b way %0d", cycle, dut.td_set_q, dut.tag_valid, dut.tag_dirty, dut.line_mark, dut.alloc_flush, dut.flush_way);
      if (dut.record) $display("%0d DECIDE record stage %0d tag %h set %0d", cycle, dut.record_stage, dut.record_tag, dut.record_set);
      if (wb_valid && wb_ready) $display("%0d WB address tag %h set %0d stage %0d", cycle, wb_tag, wb_set, wb_stage);
      if (miss_valid && miss_ready) $display("%0d MISS tag %h set %0d stage %0d", cycle, miss_tag, miss_set, miss_stage);
    end
  end

  // ==========================================================================
  // L2 model
  // ==========================================================================

  typedef struct packed {
    logic [39:0] base;
    logic [1:0]  stage;
    logic [31:0] due;
  } read_t;

  read_t        reads [$];
  logic [39:0]  wb_pending [logic [1:0]];
  int           wb_due [logic [1:0]];
  logic [39:0]  wb_base;
  logic [1:0]   wb_channel_stage;
  int           wb_beat = 0;
  bit           wb_open = 1'b0;
  int           fill_beat = 0;
  bit           filling = 1'b0;
  read_t        current;
  int           reads_issued = 0;
  int           writebacks = 0;
  int           poisoned_wb_beats = 0;
  logic [39:0]  l2_poison_line = '1;

  always @(posedge clk) begin
    // Read requests
    if (miss_valid && miss_ready) begin
      read_t read;
      read.base = {miss_tag, miss_set, 3'b000, 6'd0};
      read.stage = miss_stage;
      read.due = cycle + l2_delay + $urandom_range(l2_jitter);
      foreach (wb_pending[stage]) begin
        if (wb_pending[stage] == read.base) fail($sformatf("read of %h issued before its write-back's B", read.base));
      end
      foreach (reads[index]) begin
        if (reads[index].stage == read.stage) fail("two reads outstanding on one staging line");
      end
      if (filling && current.stage == read.stage) fail("read issued into a staging line that is filling");
      reads.push_back(read);
      reads_issued++;
    end
    miss_ready <= ($urandom_range(99) < ready_percent);

    // Fill beats, one burst at a time with gaps
    fill_valid <= 1'b0;
    fill_last <= 1'b0;
    if (!filling && reads.size() > 0 && reads[0].due <= cycle) begin
      current = reads.pop_front();
      filling = 1'b1;
      fill_beat = 0;
    end else if (filling && ($urandom_range(99) < ready_percent)) begin
      logic [39:0] address;
      address = current.base + 40'(fill_beat * 16);
      fill_valid <= 1'b1;
      fill_stage <= current.stage;
      fill_data <= l2_read(address);
      fill_poison <= (l2_poison.exists(address) && l2_poison[address]) || (current.base == l2_poison_line);
      fill_last <= (fill_beat == 3);
      fill_beat++;
      if (fill_beat == 4) filling = 1'b0;
    end

    // Write-back address and beats
    if (wb_valid && wb_ready) begin
      if (wb_open) fail("write-back address while a burst is open");
      wb_base = {wb_tag, wb_set, 3'b000, 6'd0};
      wb_channel_stage = wb_stage;
      wb_open = 1'b1;
      wb_beat = 0;
      if (wb_pending.exists(wb_stage)) fail("second write-back on a staging line before its B");
    end
    if (wb_data_valid && wb_data_ready) begin
      logic [39:0] address;
      if (!wb_open) fail("W beat before its address");
      address = wb_base + 40'(wb_beat * 16);
      l2_memory[address] = wb_data;
      l2_poison[address] = wb_poison;
      if (wb_poison) poisoned_wb_beats++;
      if (wb_last != (wb_beat == 3)) fail("wb_last out of place");
      wb_beat++;
      if (wb_beat == 4) begin
        wb_open = 1'b0;
        wb_pending[wb_channel_stage] = wb_base;
        wb_due[wb_channel_stage] = cycle + l2_delay + $urandom_range(l2_jitter);
        writebacks++;
      end
    end
    wb_ready <= ($urandom_range(99) < ready_percent);
    wb_data_ready <= ($urandom_range(99) < ready_percent);

    // B responses
    wb_done <= 1'b0;
    foreach (wb_due[stage]) begin
      if (wb_due[stage] <= cycle) begin
        wb_done <= 1'b1;
        wb_done_stage <= stage;
        wb_due.delete(stage);
        wb_pending.delete(stage);
        break;
      end
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  task automatic wait_for(ref logic condition, input int limit, input string what);
    int waited;
    waited = 0;
    while (!condition && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!condition) fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    while ((outstanding.size() > 0 || port_full != 0 || (!sts_idle && !hold_slots) || port_fifo[0].size() + port_fifo[1].size() + port_fifo[2].size() + port_fifo[3].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("drain timed out with %0d outstanding", outstanding.size()));
    clocks(4);
  endtask

  int walk_cycles = 0;

  task automatic walk();
    walk_cycles = cycle;
    pulse(ctl_walk);
    wait_for(sts_walk_done, 400, "walk");
    walk_cycles = cycle - walk_cycles;
  endtask

  task automatic flush();
    pulse(ctl_flush);
    wait_for(sts_flush_done, 20000, "flush");
  endtask

  // Every written beat is in the L2 after a flush
  task automatic check_l2();
    foreach (shadow[address]) begin
      if (l2_read(address) != shadow[address]) fail($sformatf("L2 holds %h at %h, expected %h", l2_read(address), address, shadow[address]));
    end
  endtask

  task automatic reset_bank();
    rst_n = 1'b0;
    clocks(4);
    @(negedge clk);
    rst_n = 1'b1;
    clocks(2);
    walk();
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Direct access to the macro models
  function automatic logic [127:0] peek_data(input int way, input logic [5:0] set, input logic [1:0] beat);
    case (way)
      0: return dut.g_way[0].u_data.u_macro.memory[{set, beat}];
      1: return dut.g_way[1].u_data.u_macro.memory[{set, beat}];
      2: return dut.g_way[2].u_data.u_macro.memory[{set, beat}];
      default: return dut.g_way[3].u_data.u_macro.memory[{set, beat}];
    endcase
  endfunction

  task automatic poke_data(input int way, input logic [5:0] set, input logic [1:0] beat, input logic [127:0] value);
    case (way)
      0: dut.g_way[0].u_data.u_macro.memory[{set, beat}] = value;
      1: dut.g_way[1].u_data.u_macro.memory[{set, beat}] = value;
      2: dut.g_way[2].u_data.u_macro.memory[{set, beat}] = value;
      default: dut.g_way[3].u_data.u_macro.memory[{set, beat}] = value;
    endcase
  endtask

  function automatic logic [27:0] peek_tag(input int way, input logic [5:0] set);
    case (way)
      0: return dut.g_way[0].u_tag.u_macro.memory[set];
      1: return dut.g_way[1].u_tag.u_macro.memory[set];
      2: return dut.g_way[2].u_tag.u_macro.memory[set];
      default: return dut.g_way[3].u_tag.u_macro.memory[set];
    endcase
  endfunction

  task automatic poke_tag(input int way, input logic [5:0] set, input logic [27:0] value);
    case (way)
      0: dut.g_way[0].u_tag.u_macro.memory[set] = value;
      1: dut.g_way[1].u_tag.u_macro.memory[set] = value;
      2: dut.g_way[2].u_tag.u_macro.memory[set] = value;
      default: dut.g_way[3].u_tag.u_macro.memory[set] = value;
    endcase
  endtask

  function automatic int way_of(input logic [24:0] tag, input logic [5:0] set);
    for (int way = 0; way < 4; way++) begin
      logic [27:0] word;
      word = peek_tag(way, set);
      if (word[25] && word[24:0] == tag) return way;
    end
    return -1;
  endfunction

  // One request, waited for
  task automatic access(input int port, input logic write, input logic [24:0] tag, input logic [5:0] set, input logic [1:0] beat, input logic [127:0] wdata = '0);
    @(negedge clk);
    push(port, write, tag, set, beat, wdata);
    drain();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Hit, miss, fill, write-back and flush on a few lines
  task automatic test_basic();
    logic [127:0] value;
    access(0, 1'b0, 25'h1, 6'd3, 2'd2);
    if (reads_issued != 1) fail("a read miss issued no L2 read");
    access(1, 1'b0, 25'h1, 6'd3, 2'd1);
    if (last_latency != 4) fail($sformatf("read hit sampled %0d edges after its grant", last_latency));
    if (reads_issued != 1) fail("a hit issued an L2 read");
    value = random_beat();
    access(2, 1'b1, 25'h1, 6'd3, 2'd1, value);
    access(3, 1'b0, 25'h1, 6'd3, 2'd1);
    access(0, 1'b1, 25'h2, 6'd3, 2'd0, random_beat());

    // Five lines in one set evict one of them
    for (int line = 3; line < 7; line++) begin
      access(line % 4, 1'b1, 25'(line), 6'd3, 2'(line), random_beat());
    end
    if (writebacks == 0) fail("no write-back after five dirty lines in one set");
    for (int line = 1; line < 7; line++) begin
      access(line % 4, 1'b0, 25'(line), 6'd3, 2'(line % 4));
    end
    flush();
    check_l2();
  endtask

  // Random traffic on a small footprint, checked against the shadow
  task automatic test_random(input int count);
    for (int index = 0; index < count; index++) begin
      int port;
      logic [24:0] tag;
      logic [5:0] set;
      @(negedge clk);
      port = $urandom_range(3);
      tag = 25'($urandom_range(7));
      set = 6'($urandom_range(3));
      if (port_fifo[port].size() < 4) push(port, 1'($urandom_range(1)), tag, set, 2'($urandom_range(3)), random_beat());
      if ($urandom_range(15) == 0 && sts_hint_ready) begin
        ctl_hint_valid = 1'b1;
        ctl_hint_tag = 25'($urandom_range(7));
        ctl_hint_set = 6'($urandom_range(3));
      end else begin
        ctl_hint_valid = 1'b0;
      end
    end
    @(negedge clk);
    ctl_hint_valid = 1'b0;
    drain(20000);
    flush();
    check_l2();
  endtask

  // Requests of all ports to one missing line are answered in acceptance order
  task automatic test_order();
    logic [127:0] values [8];
    @(negedge clk);
    for (int index = 0; index < 8; index++) begin
      values[index] = random_beat();
      push(index % 4, 1'(index % 2), 25'h40, 6'd9, 2'd1, values[index]);
      push(index % 4, 1'b0, 25'h40, 6'd9, 2'd1, '0);
    end
    drain();
    if (shadow[address_of(25'h40, 6'd9, 2'd1)] != values[7]) fail("last write of the line not kept");
    flush();
    check_l2();
  endtask

  // Pending dirty mark, write to a chosen victim, stop after a fill, tag parity
  task automatic test_fixes();
    logic [127:0] value;
    int way;
    int reads_before;
    int copies_before;

    // Fix 1: a write hit to a clean line is written back when its line is
    // chosen as victim before the mark is copied. Slots are held so the copy
    // waits, and the other three lines are touched so the marked line is
    // the pseudo-LRU victim.
    for (int line = 0; line < 4; line++) access(0, 1'b0, 25'(16 + line), 6'd5, 2'd0);
    value = random_beat();
    hold_slots = 1'b1;
    access(0, 1'b1, 25'd16, 6'd5, 2'd3, value);
    way = way_of(25'd16, 6'd5);
    if (!dut.u_lines.mark_q[5][way]) fail("write hit to a clean line set no mark");
    for (int line = 1; line < 4; line++) access(1, 1'b0, 25'(16 + line), 6'd5, 2'd1);
    copies_before = copies;
    @(negedge clk);
    push(2, 1'b0, 25'd20, 6'd5, 2'd0, '0);
    clocks(6);
    if (dut.u_miss.way_q[0] != 2'(way)) fail("marked line not chosen as victim");
    if (!dut.u_miss.dirty_q[0]) fail("victim with a pending mark taken as clean");
    if (copies != copies_before) fail("mark copied before the victim choice");
    hold_slots = 1'b0;
    drain();
    if (l2_read(address_of(25'd16, 6'd5, 2'd3)) != value) fail("marked line not written back");

    // Fix 2: a write hit to the chosen victim before its invalidation lands
    // in the write-back. Slots are held so the victim waits in INVAL.
    for (int line = 0; line < 4; line++) access(0, 1'b0, 25'(32 + line), 6'd6, 2'd0);
    hold_slots = 1'b1;
    @(negedge clk);
    push(1, 1'b0, 25'd40, 6'd6, 2'd0, '0);
    clocks(6);
    way = dut.u_miss.way_q[0];
    if (dut.u_miss.state_q[0] != 4'd2) fail("miss entry not waiting in INVAL");
    value = random_beat();
    begin
      logic [24:0] victim_tag;
      logic [27:0] word;
      word = peek_tag(way, 6'd6);
      victim_tag = word[24:0];
      @(negedge clk);
      push(2, 1'b1, victim_tag, 6'd6, 2'd2, value);
      clocks(6);
      hold_slots = 1'b0;
      drain();
      if (l2_read(address_of(victim_tag, 6'd6, 2'd2)) != value) fail("write to the chosen victim missing from its write-back");
    end

    // Fix 3: slot_stop holds after a fill until the line's replays are done,
    // and the next read takes the hit path.
    stop_cycles = 0;
    @(negedge clk);
    for (int index = 0; index < 3; index++) push(index, 1'b0, 25'h77, 6'd7, 2'(index), '0);
    drain();
    if (stop_cycles == 0) fail("no stop while replaying a filled line");
    access(3, 1'b0, 25'h77, 6'd7, 2'd3);
    if (last_latency != 4) fail("read after the replays did not take the hit path");

    // Fix 4: a tag parity error answers the set with errors, allocates
    // nothing and stays until the walk.
    // The way in error is the lower one, so the flush meets it first
    access(0, 1'b1, 25'h123, 6'd8, 2'd0, random_beat());
    access(0, 1'b1, 25'h122, 6'd8, 2'd1, random_beat());
    way = way_of(25'h123, 6'd8);
    if (way > way_of(25'h122, 6'd8)) fail("way in error not below the good dirty way");
    reads_before = reads_issued;
    poke_tag(way, 6'd8, peek_tag(way, 6'd8) ^ 28'h800_0000);
    error_next = 1'b1;
    access(1, 1'b0, 25'h123, 6'd8, 2'd0);
    access(1, 1'b1, 25'h124, 6'd8, 2'd0, random_beat());
    access(2, 1'b0, 25'h555, 6'd8, 2'd1);
    error_next = 1'b0;
    if (!sts_tag_err) fail("sts_tag_err not set");
    if (reads_issued != reads_before) fail("miss allocated in a set with a tag error");
    flush();
    if (l2_read(address_of(25'h123, 6'd8, 2'd0)) == shadow[address_of(25'h123, 6'd8, 2'd0)]) fail("way with a parity error was written back");
    if (l2_read(address_of(25'h122, 6'd8, 2'd1)) != shadow[address_of(25'h122, 6'd8, 2'd1)]) fail("good dirty way of a set in error not written back");
    shadow.delete(address_of(25'h123, 6'd8, 2'd0));
    if (!sts_tag_err) fail("sts_tag_err cleared before the walk");
    walk();
    if (sts_tag_err) fail("sts_tag_err not cleared by the walk");
    access(0, 1'b0, 25'h123, 6'd8, 2'd0);
  endtask

  // Single and double errors, poison from the L2, poison on write-back
  task automatic test_ecc();
    logic [39:0] address;
    int way;
    int corrected;

    // One bit in each word is corrected and counted
    access(0, 1'b0, 25'h300, 6'd10, 2'd1);
    way = way_of(25'h300, 6'd10);
    address = address_of(25'h300, 6'd10, 2'd1);
    poke_data(way, 6'd10, 2'd1, peek_data(way, 6'd10, 2'd1) ^ {32'h1, 32'h8000_0000, 32'h0001_0000, 32'h40});
    corrected = 0;
    fork
      access(1, 1'b0, 25'h300, 6'd10, 2'd1);
      begin
        wait_for(rsp_valid, 40, "response");
        corrected = sts_corr;
      end
    join
    if (corrected != 4) fail($sformatf("sts_corr %0d, expected 4", corrected));

    // Two bits in one word are uncorrectable and recorded
    poke_data(way, 6'd10, 2'd2, peek_data(way, 6'd10, 2'd2) ^ 128'h3);
    error_next = 1'b1;
    unchecked_next = 1'b1;
    fork
      access(2, 1'b0, 25'h300, 6'd10, 2'd2);
      begin
        wait_for(sts_err_valid, 40, "sts_err_valid");
        if (sts_err_poison) fail("double error reported as poison");
        @(posedge clk);
        if (sts_err_tag != 25'h300 || sts_err_set != 6'd10 || sts_err_beat != 2'd2) fail("error address not recorded");
      end
    join
    error_next = 1'b0;
    unchecked_next = 1'b0;

    // The bad beat is poisoned when the line is written back
    access(3, 1'b1, 25'h300, 6'd10, 2'd0, random_beat());
    poisoned_wb_beats = 0;
    flush();
    if (poisoned_wb_beats != 1) fail($sformatf("%0d poisoned write-back beats, expected 1", poisoned_wb_beats));
    if (!l2_poison[address_of(25'h300, 6'd10, 2'd2)]) fail("uncorrectable beat written back without poison");

    // A poisoned fill is answered with an error, and a write clears it
    l2_poison_line = {25'h301, 6'd10, 3'b000, 6'd0};
    error_next = 1'b1;
    unchecked_next = 1'b1;
    fork
      access(0, 1'b0, 25'h301, 6'd10, 2'd0);
      begin
        wait_for(sts_err_valid, 200, "sts_err_valid");
        if (!sts_err_poison) fail("poisoned beat not reported as poison");
      end
    join
    error_next = 1'b0;
    unchecked_next = 1'b0;
    l2_poison_line = '1;
    access(0, 1'b1, 25'h301, 6'd10, 2'd0, random_beat());
    access(0, 1'b0, 25'h301, 6'd10, 2'd0);

    // One upset poison copy is ignored
    way = way_of(25'h301, 6'd10);
    if (way >= 0) begin
      case (way)
        0: dut.g_way[0].u_check.u_macro.memory[{6'd10, 2'd0}][30] = 1'b1;
        1: dut.g_way[1].u_check.u_macro.memory[{6'd10, 2'd0}][30] = 1'b1;
        2: dut.g_way[2].u_check.u_macro.memory[{6'd10, 2'd0}][30] = 1'b1;
        default: dut.g_way[3].u_check.u_macro.memory[{6'd10, 2'd0}][30] = 1'b1;
      endcase
    end
    access(0, 1'b0, 25'h301, 6'd10, 2'd0);
    flush();
    check_l2();
  endtask

  // Error injection kinds 0 to 3
  task automatic test_inject();
    int way;
    int corrected;
    access(0, 1'b0, 25'h500, 6'd12, 2'd0);

    for (int kind = 0; kind < 3; kind++) begin
      @(negedge clk);
      ctl_inject_kind = 3'(kind);
      ctl_inject_arm = 1'b1;
      if (kind > 0) push(0, 1'b1, 25'h500, 6'd12, 2'(kind), random_beat());
      wait_for(sts_inject_done, 100, "inject done");
      @(negedge clk);
      ctl_inject_arm = 1'b0;
      drain();
    end

    corrected = 0;
    fork
      access(1, 1'b0, 25'h500, 6'd12, 2'd1);
      begin
        wait_for(rsp_valid, 40, "response");
        corrected = sts_corr;
      end
    join
    if (corrected != 1) fail("kind 1 did not leave one corrected word");
    error_next = 1'b1;
    unchecked_next = 1'b1;
    access(1, 1'b0, 25'h500, 6'd12, 2'd2);
    error_next = 1'b0;
    unchecked_next = 1'b0;
    access(1, 1'b1, 25'h500, 6'd12, 2'd2, random_beat());

    // Kinds 4, 6 and 7 leave one corrected error in every word, kind 5 two
    for (int kind = 4; kind < 8; kind++) begin
      @(negedge clk);
      ctl_inject_kind = 3'(kind);
      ctl_inject_bit = 5'(kind * 7);
      ctl_inject_arm = 1'b1;
      push(0, 1'b1, 25'h500, 6'd12, 2'd3, random_beat());
      wait_for(sts_inject_done, 100, "inject done");
      @(negedge clk);
      ctl_inject_arm = 1'b0;
      ctl_inject_bit = 5'd0;
      drain();
      if (kind == 5) begin
        error_next = 1'b1;
        unchecked_next = 1'b1;
        access(1, 1'b0, 25'h500, 6'd12, 2'd3);
        error_next = 1'b0;
        unchecked_next = 1'b0;
      end else begin
        corrected = 0;
        fork
          access(1, 1'b0, 25'h500, 6'd12, 2'd3);
          begin
            wait_for(rsp_valid, 40, "response");
            corrected = sts_corr;
          end
        join
        if (corrected != 4) fail($sformatf("kind %0d did not leave four corrected words", kind));
      end
    end

    // Kind 3 corrupts the tag written by the next fill
    @(negedge clk);
    ctl_inject_kind = 3'd3;
    ctl_inject_arm = 1'b1;
    push(2, 1'b0, 25'h501, 6'd13, 2'd0, '0);
    wait_for(sts_inject_done, 200, "tag inject done");
    @(negedge clk);
    ctl_inject_arm = 1'b0;
    expect_errors = 1'b1;
    drain();
    expect_errors = 1'b0;
    error_next = 1'b1;
    access(3, 1'b0, 25'h501, 6'd13, 2'd1);
    error_next = 1'b0;
    if (!sts_tag_err) fail("kind 3 left no tag parity error");
    flush();
    walk();
  endtask

  // March test passes, and a stuck bit is found in the right macro
  task automatic test_bist();
    int duration;
    duration = cycle;
    pulse(ctl_bist);
    wait_for(sts_bist_done, 6000, "BIST");
    duration = cycle - duration;
    $display("BIST took %0d cycles", duration);
    if (sts_bist_fail != 12'd0) fail($sformatf("BIST failed %03h on good macros", sts_bist_fail));
    pulse(ctl_bist);
    clocks(700);
    force dut.g_way[2].u_check.read_data[17] = 1'b0;
    wait_for(sts_bist_done, 6000, "BIST");
    release dut.g_way[2].u_check.read_data[17];
    if (sts_bist_fail != 12'h080) fail($sformatf("BIST reported %03h for a stuck bit in check macro 2", sts_bist_fail));
    walk();
    access(0, 1'b0, 25'h9, 6'd1, 2'd0);
  endtask

  // Many misses and held requests with slots denied now and then
  task automatic test_stress(input int count);
    grant_percent = 60;
    replay_percent = 50;
    l2_jitter = 30;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        if (port_fifo[port].size() < 2) push(port, 1'($urandom_range(1)), 25'($urandom_range(31)), 6'($urandom_range(1)), 2'($urandom_range(3)), random_beat());
      end
    end
    drain(40000);
    grant_percent = 100;
    replay_percent = 100;
    flush();
    check_l2();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    clocks(3);
    reset_bank();

    case (test)
      "basic": test_basic();
      "random": test_random(3000);
      "order": test_order();
      "fixes": test_fixes();
      "ecc": test_ecc();
      "inject": test_inject();
      "bist": test_bist();
      "stress": test_stress(3000);
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("reads %0d, write-backs %0d, held peak %0d, copies %0d, last walk %0d cycles", reads_issued, writebacks, held_peak, copies, walk_cycles);
    if (errors == 0) $display("BANK PASS %s", test);
    else $display("BANK FAIL %s with %0d errors", test, errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BANK FAIL watchdog");
    $finish;
  end

endmodule
