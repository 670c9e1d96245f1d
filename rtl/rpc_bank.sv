// ===========================================================================
// rpc_bank.sv : one cache bank, pipeline stages S, TD and E
// ===========================================================================

module rpc_bank #(
  parameter int STAGING_LINES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // Request and slot grant, stage S
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [1:0]   req_port,
  input  logic [5:0]   req_id,
  input  logic [24:0]  req_tag,
  input  logic [5:0]   req_set,
  input  logic [1:0]   req_beat,
  input  logic [127:0] req_wdata,
  input  logic         slot_grant,
  input  logic         slot_grant_replay,
  input  logic [1:0]   slot_grant_port,

  // Response and slot request
  output logic         rsp_valid,
  output logic [1:0]   rsp_port,
  output logic         rsp_write,
  output logic [5:0]   rsp_id,
  output logic [127:0] rsp_data,
  output logic         rsp_err,
  output logic         slot_req,
  output logic         slot_replay,
  output logic [1:0]   slot_port,
  output logic         slot_stop,

  // Miss, fill and write-back
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [24:0]  miss_tag,
  output logic [5:0]   miss_set,
  output logic [1:0]   miss_stage,
  input  logic         fill_valid,
  input  logic [1:0]   fill_stage,
  input  logic [127:0] fill_data,
  input  logic         fill_poison,
  input  logic         fill_last,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [24:0]  wb_tag,
  output logic [5:0]   wb_set,
  output logic [1:0]   wb_stage,
  output logic         wb_data_valid,
  input  logic         wb_data_ready,
  output logic [127:0] wb_data,
  output logic         wb_poison,
  output logic         wb_last,
  input  logic         wb_done,
  input  logic [1:0]   wb_done_stage,

  // Control and status
  input  logic         ctl_walk,
  input  logic         ctl_flush,
  input  logic         ctl_bist,
  input  logic         ctl_hint_valid,
  input  logic [24:0]  ctl_hint_tag,
  input  logic [5:0]   ctl_hint_set,
  input  logic         ctl_inject_arm,
  input  logic [2:0]   ctl_inject_kind,
  input  logic [4:0]   ctl_inject_bit,
  output logic         sts_hint_ready,
  output logic         sts_walk_done,
  output logic         sts_flush_done,
  output logic         sts_bist_done,
  output logic [11:0]  sts_bist_fail,
  output logic         sts_idle,
  output logic         sts_inject_done,
  output logic [2:0]   sts_corr,
  output logic         sts_err_valid,
  output logic         sts_err_poison,
  output logic [24:0]  sts_err_tag,
  output logic [5:0]   sts_err_set,
  output logic [1:0]   sts_err_beat,
  output logic         sts_tag_err
);

  // The flow stitches the scan chains and drives scan_out from them
  assign scan_out = 2'b00;

  // ==========================================================================
  // Unit connections
  // ==========================================================================

  // Macros
  logic         tag_enable;
  logic [3:0]   tag_write;
  logic [5:0]   tag_address;
  logic [27:0]  tag_wdata;
  logic [27:0]  tag_read   [4];
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [7:0]   data_address;
  logic [127:0] data_wdata;
  logic [31:0]  check_wdata;
  logic [127:0] data_read  [4];
  logic [31:0]  check_read [4];

  // BIST
  logic         bist_active;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_tag_enable;
  logic [127:0] bist_pattern;

  // Per-line flops
  logic [3:0]   line_mark;
  logic [3:0]   line_hint;
  logic [2:0]   line_lru;
  logic         touch;
  logic [1:0]   touch_way;
  logic [3:0]   mark_set;
  logic         hint_set;
  logic         hint_clear;
  logic [3:0]   clear_mark;
  logic [3:0]   clear_hint;
  logic         clear_lru;

  // Held queue
  logic [7:0]   held_match;
  logic         enqueue;
  logic [3:0]   enqueue_attach;
  logic         held_finish;
  logic         stop_enqueue;
  logic         stop_finish;
  logic         held_attach;
  logic [3:0]   held_attached;
  logic         replay_next;
  logic         replay_valid;
  logic         replay_own;
  logic [2:0]   replay_index;
  logic [1:0]   replay_port;
  logic         held_write;
  logic [1:0]   held_port;
  logic [5:0]   held_id;
  logic [24:0]  held_tag;
  logic [5:0]   held_set;
  logic [1:0]   held_beat;
  logic [127:0] held_wdata;
  logic         held_crowded;
  logic         held_occupied;

  // Miss entries
  logic [3:0]   line_match;
  logic [3:0]   line_waiting;
  logic [3:0]   reserved;
  logic [3:0]   victim_open;
  logic         entry_free;
  logic         alloc;
  logic         alloc_miss;
  logic         alloc_flush;
  logic [1:0]   alloc_way;
  logic [3:0]   alloc_one;
  logic         victim_write;
  logic [3:0]   op_inval;
  logic [3:0]   op_evict;
  logic [3:0]   op_fill;
  logic [5:0]   entry_set          [4];
  logic [1:0]   entry_way          [4];
  logic [1:0]   entry_beat         [4];
  logic [1:0]   entry_stage        [4];
  logic [24:0]  entry_tag          [4];
  logic [3:0]   entry_tag_parity;
  logic [24:0]  alloc_victim_tag;
  logic         entry_write        [4];
  logic [1:0]   entry_request_beat [4];
  logic [127:0] entry_wdata        [4];
  logic [24:0]  entry_victim_tag   [4];
  logic [1:0]   own_port           [4];
  logic [5:0]   own_id             [4];
  logic [3:0]   own_eligible;
  logic [3:0]   entry_dirty;
  logic [3:0]   entry_valid;
  logic [3:0]   entry_replaying;
  logic         entry_stopping;
  logic         entries_busy;
  logic         consume;
  logic [STAGING_LINES-1:0] release_lines;
  logic         record;
  logic [1:0]   record_stage;
  logic [24:0]  record_tag;
  logic [5:0]   record_set;
  logic [3:0]   wb_request;
  logic         wb_take;
  logic [1:0]   wb_take_entry;
  logic         wb_finish;
  logic [1:0]   wb_finish_entry;

  // Staging lines
  logic         stage_free;
  logic [1:0]   stage_free_index;
  logic [STAGING_LINES-1:0] record_valid;
  logic [24:0]  record_line_tag [STAGING_LINES];
  logic [5:0]   record_line_set [STAGING_LINES];
  logic [2:0]   fill_count      [STAGING_LINES];
  logic [127:0] stage_read_data;
  logic         stage_read_poison;
  logic         stages_busy;
  logic         evict_write;
  logic [127:0] evict_data;
  logic         evict_poison;

  // Maintenance
  logic         maint_active;
  logic         copy_valid;
  logic         copy_capture;
  logic [1:0]   copy_way;
  logic         flush_advance;
  logic         use_op;
  logic         op_next;
  logic         op_fill_s;
  logic         op_inval_s;
  logic         op_evict_s;
  logic         op_hint;
  logic         op_flush;
  logic [1:0]   op_entry;
  logic [5:0]   op_set;
  logic [1:0]   op_beat;
  logic [1:0]   op_way;
  logic [1:0]   op_stage;
  logic [24:0]  op_tag;
  logic         op_tag_enable;
  logic [3:0]   op_tag_write;
  logic [27:0]  op_tag_word;
  logic [3:0]   op_clear_mark;
  logic [3:0]   op_clear_hint;
  logic         op_clear_lru;

  // Error injection
  logic         inject_arm_q;
  logic [2:0]   inject_kind_q;
  logic [31:0]  inject_word_q;
  logic [6:0]   inject_field_q;
  logic         inject_all_q;
  logic [127:0] inject_data_mask;
  logic [27:0]  inject_check_mask;
  logic         inject_used_q;
  logic         inject_armed;
  logic         inject_tag;
  logic         inject_tag_done;
  logic         inject_data;
  logic         inject_done;

  // ==========================================================================
  // Stage S
  // ==========================================================================

  logic         use_replay;
  logic         s_load;
  logic         replay_write;
  logic [1:0]   replay_request_port;
  logic [5:0]   replay_id;
  logic [24:0]  replay_tag;
  logic [5:0]   replay_set;
  logic [1:0]   replay_beat;
  logic [127:0] replay_wdata;
  logic [5:0]   maint_address;

  // A replay runs only on a grant that frees its own port's response slot.
  // A replay grant for another port is not used, so the tag address can
  // select on slot_grant_replay alone.
  assign use_replay = slot_grant && slot_grant_replay && replay_valid && (slot_grant_port == replay_port);

  assign replay_write = replay_own ? entry_write[replay_index[1:0]] : held_write;
  assign replay_request_port = replay_own ? own_port[replay_index[1:0]] : held_port;
  assign replay_id = replay_own ? own_id[replay_index[1:0]] : held_id;
  assign replay_tag = replay_own ? entry_tag[replay_index[1:0]] : held_tag;
  assign replay_set = replay_own ? entry_set[replay_index[1:0]] : held_set;
  assign replay_beat = replay_own ? entry_request_beat[replay_index[1:0]] : held_beat;
  assign replay_wdata = replay_own ? entry_wdata[replay_index[1:0]] : held_wdata;

  // Tag macro pins
  assign maint_address = slot_grant_replay ? replay_set : (bist_active ? bist_address[5:0] : op_set);
  assign tag_address = req_valid ? req_set : maint_address;
  assign tag_enable = req_valid || (slot_grant && slot_grant_replay) || (use_op && op_tag_enable) || bist_tag_enable;
  assign tag_write = (use_op ? op_tag_write : 4'b0000) | {4{bist_write && bist_tag_enable}};
  assign tag_wdata = bist_active ? bist_pattern[27:0] : op_tag_word;

  // Per-line flops cleared by this slot's tag write
  assign clear_mark = use_op ? op_clear_mark : 4'b0000;
  assign clear_hint = use_op ? op_clear_hint : 4'b0000;
  assign clear_lru = use_op && op_clear_lru;

  assign consume = use_op && (op_fill_s || op_inval_s || op_evict_s);

  // TD register
  logic         td_req_q;
  logic         td_held_q;
  logic         td_own_q;
  logic         td_fill_q;
  logic         td_inval_q;
  logic         td_evict_q;
  logic         td_hint_q;
  logic         td_flush_q;
  logic         td_write_q;
  logic [1:0]   td_port_q;
  logic [5:0]   td_id_q;
  logic [24:0]  td_tag_q;
  logic [5:0]   td_set_q;
  logic [1:0]   td_beat_q;
  logic [127:0] td_wdata_q;
  logic         td_poison_q;
  logic [1:0]   td_way_q;
  logic [1:0]   td_entry_q;
  logic [2:0]   td_index_q;
  logic [1:0]   td_stage_q;

  assign s_load = req_valid || use_replay || use_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      td_req_q <= 1'b0;
      td_held_q <= 1'b0;
      td_own_q <= 1'b0;
      td_fill_q <= 1'b0;
      td_inval_q <= 1'b0;
      td_evict_q <= 1'b0;
      td_hint_q <= 1'b0;
      td_flush_q <= 1'b0;
    end else begin
      td_req_q <= req_valid;
      td_held_q <= use_replay && !replay_own;
      td_own_q <= use_replay && replay_own;
      td_fill_q <= use_op && op_fill_s;
      td_inval_q <= use_op && op_inval_s;
      td_evict_q <= use_op && op_evict_s;
      td_hint_q <= use_op && op_hint;
      td_flush_q <= use_op && op_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      if (req_valid) begin
        td_write_q <= req_write;
        td_port_q <= req_port;
        td_id_q <= req_id;
        td_tag_q <= req_tag;
        td_set_q <= req_set;
        td_beat_q <= req_beat;
        td_wdata_q <= req_wdata;
        td_poison_q <= 1'b0;
      end else if (use_replay) begin
        td_write_q <= replay_write;
        td_port_q <= replay_request_port;
        td_id_q <= replay_id;
        td_tag_q <= replay_tag;
        td_set_q <= replay_set;
        td_beat_q <= replay_beat;
        td_wdata_q <= replay_wdata;
        td_poison_q <= 1'b0;
      end else begin
        td_write_q <= 1'b0;
        td_tag_q <= op_tag;
        td_set_q <= op_set;
        td_beat_q <= op_beat;
        td_wdata_q <= stage_read_data;
        td_poison_q <= stage_read_poison;
      end
      td_way_q <= op_way;
      td_entry_q <= use_replay ? replay_index[1:0] : op_entry;
      td_index_q <= replay_index;
      td_stage_q <= op_stage;
    end
  end

  // ==========================================================================
  // Stage TD
  // ==========================================================================

  logic [3:0]   parity_bad;
  logic         set_error;
  logic [3:0]   tag_valid;
  logic [3:0]   tag_dirty;
  logic [3:0]   match;
  logic         hit;
  logic [1:0]   hit_way;
  logic [3:0]   line_dirty;
  logic         access;
  logic         tag_read_access;
  logic         pending;
  logic         served;
  logic         hit_taken;
  logic         alloc_touch;
  logic         hit_served;
  logic         write_hit;
  logic         miss_open;
  logic         resources;
  logic         victim_found;
  logic [1:0]   victim_way;
  logic [3:0]   victim_choice;
  logic [3:0]   alloc_choice;
  logic         alloc_fast;
  logic [3:0]   flush_ways;
  logic [3:0]   flush_skip;
  logic [3:0]   flush_bad;
  logic         flush_found;
  logic [1:0]   flush_way;
  logic         read_first;
  logic         op_data;
  logic [127:0] inject_mask;
  logic [31:0]  inject_check;

  // Tag words
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      parity_bad[way] = ^tag_read[way];
      tag_valid[way] = tag_read[way][25];
      tag_dirty[way] = tag_read[way][26];
      match[way] = tag_read[way][25] && (tag_read[way][24:0] == td_tag_q);
    end
  end

  assign set_error = |parity_bad;
  assign hit = |match;
  assign hit_way = {match[3] | match[2], match[3] | match[1]};
  assign line_dirty = tag_dirty | line_mark;

  // Outcome of an access
  //
  // A new request to a pending line is held before anything else, so a
  // line's responses keep their order even when its set is in error. A
  // replay waits only if its line has a miss entry that is not replaying.
  assign access = td_req_q || td_held_q || td_own_q;
  assign tag_read_access = access || td_hint_q || td_flush_q;
  assign pending = td_req_q ? ((|line_match) || (|held_match)) : (td_held_q && (|line_waiting));
  assign served = access && !pending && (set_error || hit);
  assign hit_served = served && !set_error;
  assign write_hit = hit_served && td_write_q;
  assign miss_open = access && !pending && !set_error && !hit;
  assign resources = entry_free && stage_free;

  rpc_bank_victim u_victim (
    .valid    (tag_valid),
    .hint     (line_hint),
    .reserved (reserved),
    .lru      (line_lru),
    .found    (victim_found),
    .way      (victim_way),
    .choice   (victim_choice)
  );

  // A miss entry is taken without waiting for the parity check. If the set
  // is in error, the access is answered with an error in stage E and the
  // entry frees itself in NEW.
  assign alloc_fast = access && !pending && !hit && (td_req_q || td_held_q) && !(|line_match) && resources && victim_found;
  assign alloc_miss = alloc_fast && !set_error;

  // Per-line flops and the victim-dirty flag skip the parity check, which
  // is the deepest term of TD. A set with a tag parity error is never
  // allocated, copied or flushed, so an update there has no effect.
  assign hit_taken = access && !pending && hit;
  assign alloc_touch = access && !pending && !hit && (td_req_q || td_held_q) && !(|line_match) && resources && victim_found;

  // Flush scan of one set
  //
  // A way in error is never written back, but the other dirty ways of its
  // set are. The flush entry takes the first dirty way without waiting for
  // the parity check. An entry that lands on a way in error frees itself in
  // NEW like a miss entry in a set in error, and the scanner leaves the ways
  // it found in error out of its next read of the set. It moves on once no
  // dirty way with good parity is left.
  logic [3:0] flush_choice;
  logic       flush_error;

  assign flush_ways = tag_valid & line_dirty & ~reserved & ~flush_skip;
  assign flush_found = |flush_ways;
  assign flush_choice[0] = flush_ways[0];
  assign flush_choice[1] = flush_ways[1] && !flush_ways[0];
  assign flush_choice[2] = flush_ways[2] && !(|flush_ways[1:0]);
  assign flush_choice[3] = flush_ways[3] && !(|flush_ways[2:0]);
  assign flush_way = {flush_choice[3] | flush_choice[2], flush_choice[3] | flush_choice[1]};
  assign flush_error = |(flush_choice & parity_bad);
  assign flush_bad = flush_ways & parity_bad;
  assign alloc_flush = td_flush_q && flush_found && resources;
  assign flush_advance = !(|(flush_ways & ~parity_bad));

  assign alloc = alloc_fast || alloc_flush;
  assign alloc_way = td_flush_q ? flush_way : victim_way;
  // A flush entry is always dirty and always invalidates, so its victim
  // valid and dirty bits come from the miss victim choice, which is shorter.
  assign alloc_choice = td_flush_q ? flush_choice : victim_choice;

  always_comb begin
    alloc_victim_tag = '0;
    for (int way = 0; way < 4; way++) begin
      alloc_victim_tag = alloc_victim_tag | (tag_read[way][24:0] & {25{alloc_choice[way]}});
    end
  end

  // Held queue and miss entry updates
  assign enqueue = td_req_q && (pending || (miss_open && !alloc_fast));
  assign enqueue_attach = line_match;
  assign held_finish = td_held_q && (served || alloc_miss);

  // The stop counts the queue without the parity check. It takes an enqueue
  // that a set in error would answer instead, and misses a finish that only
  // the error brings, so it can only rise early.
  assign stop_enqueue = td_req_q && (pending || (!hit && !alloc_fast));
  assign stop_finish = td_held_q && !pending && (hit || alloc_fast);
  assign held_attach = alloc_miss;
  assign victim_write = access && !pending && td_write_q;

  // Per-line flop updates
  assign touch = hit_taken || alloc_touch;
  assign touch_way = hit ? hit_way : victim_way;
  assign mark_set = (hit_taken && td_write_q) ? (match & ~victim_open & ~line_dirty) : 4'b0000;
  assign hint_clear = hit_taken;
  assign hint_set = td_hint_q && hit && !set_error;

  // Mark copy capture from a hit in a set without error
  //
  // The way is chosen from the tag words alone. It is the marked way, or
  // the way that this write hit marks now.
  logic [3:0] copy_ways;

  assign copy_ways = tag_valid & ~reserved & (line_mark | (match & ~tag_dirty & {4{td_write_q}}));
  assign copy_capture = hit_taken && (|copy_ways) && !copy_valid;
  assign copy_way = copy_ways[0] ? 2'd0 : (copy_ways[1] ? 2'd1 : (copy_ways[2] ? 2'd2 : 2'd3));

  // Data and check macros of one way
  //
  // The enable is the tag compare qualified by registered bits only, which
  // keeps the tag-to-macro path of TD short.
  assign read_first = td_inval_q && entry_dirty[td_entry_q];
  assign op_data = td_evict_q || read_first || td_fill_q;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      data_enable[way] = (access && match[way]) || (op_data && (td_way_q == 2'(way))) || bist_active;
      data_write[way] = (write_hit && match[way]) || (td_fill_q && (td_way_q == 2'(way))) || bist_write;
    end
  end

  // Injected data errors are inverted after the check bits are formed
  assign inject_mask = (inject_data && access) ? inject_data_mask : 128'd0;
  assign inject_check = (inject_data && access) ? {4'd0, inject_check_mask} : 32'd0;

  logic [27:0] check_fields;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    rpc_secded_enc u_encode (
      .data  (td_wdata_q[32 * word +: 32]),
      .field (check_fields[7 * word +: 7])
    );
  end

  assign data_address = bist_active ? bist_address : {td_set_q, td_beat_q};
  assign data_wdata = bist_active ? bist_pattern : (td_wdata_q ^ inject_mask);
  assign check_wdata = bist_active ? bist_pattern[31:0] : ({{4{td_poison_q}}, check_fields} ^ inject_check);

  // E register
  logic         e_response_q;
  logic         e_read_q;
  logic         e_error_q;
  logic         e_evict_q;
  logic         e_write_q;
  logic [1:0]   e_port_q;
  logic [5:0]   e_id_q;
  logic [24:0]  e_tag_q;
  logic [5:0]   e_set_q;
  logic [1:0]   e_beat_q;
  logic [1:0]   e_stage_q;
  logic [3:0]   e_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_response_q <= 1'b0;
      e_read_q <= 1'b0;
      e_error_q <= 1'b0;
      e_evict_q <= 1'b0;
    end else begin
      e_response_q <= served;
      e_read_q <= hit_served && !td_write_q;
      e_error_q <= served && set_error;
      e_evict_q <= td_evict_q || read_first;
    end
  end

  always_ff @(posedge clk) begin
    e_write_q <= td_write_q;
    e_port_q <= td_port_q;
    e_id_q <= td_id_q;
    e_tag_q <= td_tag_q;
    e_set_q <= td_set_q;
    e_beat_q <= td_beat_q;
    e_stage_q <= td_stage_q;
    e_way_q <= access ? match : (4'b0001 << td_way_q);
  end

  // Assertions are armed by the first reset, because flops start at random
  // values in random-start and gate-level runs. Only assertions read the
  // bit, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // An own replay always finds its line, which its entry filled and still
  // reserves, so its entry leaves OWN without waiting for the compare.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && td_own_q) begin
      assert (served) else $error("own replay of a miss entry not answered");
    end
  end

  // Tag parity status, until the next walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tag_err <= 1'b0;
    end else if (ctl_walk || (tag_read_access && set_error)) begin
      sts_tag_err <= !ctl_walk;
    end
  end

  // ==========================================================================
  // Stage E
  // ==========================================================================

  logic [127:0] way_data;
  logic [31:0]  way_check;
  logic [127:0] corrected;
  logic [3:0]   single;
  logic [3:0]   uncorrectable;
  logic         poisoned;
  logic         bad;
  logic [2:0]   corrected_count;

  // Way select from the one-hot register loaded in TD
  always_comb begin
    way_data = '0;
    way_check = '0;
    for (int way = 0; way < 4; way++) begin
      way_data = way_data | (data_read[way] & {128{e_way_q[way]}});
      way_check = way_check | (check_read[way] & {32{e_way_q[way]}});
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_decode
    rpc_secded_dec u_decode (
      .data         (way_data[32 * word +: 32]),
      .field        (way_check[7 * word +: 7]),
      .corrected    (corrected[32 * word +: 32]),
      .single_error (single[word]),
      .double_error (uncorrectable[word])
    );
  end

  // Poison is set when two or more of its four copies are set
  assign poisoned = (way_check[28] & way_check[29]) | (way_check[28] & way_check[30]) | (way_check[28] & way_check[31]) | (way_check[29] & way_check[30]) | (way_check[29] & way_check[31]) | (way_check[30] & way_check[31]);
  assign bad = (|uncorrectable) || poisoned;
  // Count of corrected words, written out as a four-input count
  assign corrected_count[0] = single[0] ^ single[1] ^ single[2] ^ single[3];
  assign corrected_count[1] = ((single[0] & single[1]) ^ (single[2] & single[3])) ^ ((single[0] ^ single[1]) & (single[2] ^ single[3]));
  assign corrected_count[2] = &single;

  assign evict_write = e_evict_q;
  assign evict_data = corrected;
  assign evict_poison = bad;

  // Response and status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= '0;
      rsp_write <= 1'b0;
      rsp_id <= '0;
      rsp_data <= '0;
      rsp_err <= 1'b0;
      sts_corr <= '0;
      sts_err_valid <= 1'b0;
      sts_err_poison <= 1'b0;
    end else begin
      rsp_valid <= e_response_q;
      rsp_port <= e_response_q ? e_port_q : 2'd0;
      rsp_write <= e_response_q && e_write_q;
      rsp_id <= e_response_q ? e_id_q : 6'd0;
      rsp_data <= e_read_q ? corrected : 128'd0;
      rsp_err <= e_error_q || (e_read_q && bad);
      sts_corr <= e_read_q ? corrected_count : 3'd0;
      sts_err_valid <= e_read_q && bad;
      sts_err_poison <= e_read_q && poisoned;
    end
  end

  always_ff @(posedge clk) begin
    if (e_read_q && bad) begin
      sts_err_tag <= e_tag_q;
      sts_err_set <= e_set_q;
      sts_err_beat <= e_beat_q;
    end
  end

  // ==========================================================================
  // Slot request, stop and idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_req <= 1'b0;
      slot_stop <= 1'b0;
    end else begin
      slot_req <= op_next || replay_next;
      slot_stop <= held_crowded || entry_stopping;
    end
  end

  assign slot_replay = replay_valid;
  assign slot_port = replay_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= !(entries_busy || held_occupied || stages_busy || maint_active || bist_active || s_load || access || td_fill_q || td_inval_q || td_evict_q || td_hint_q || td_flush_q || e_response_q || e_evict_q);
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // An injection acts once per arm, and again only after the arm has fallen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm_q <= 1'b0;
      inject_used_q <= 1'b0;
      sts_inject_done <= 1'b0;
    end else begin
      inject_arm_q <= ctl_inject_arm;
      inject_used_q <= ctl_inject_arm && (inject_used_q || inject_done);
      sts_inject_done <= inject_done;
    end
  end

  // Masks are formed when armed, so the write path sees registers only
  logic [4:0] inject_next_bit;
  logic       inject_payload;
  logic       inject_pair;

  assign inject_next_bit = ctl_inject_bit + 5'd1;
  assign inject_payload = (ctl_inject_kind == 3'd1) || (ctl_inject_kind == 3'd2) || (ctl_inject_kind == 3'd4) || (ctl_inject_kind == 3'd5);
  assign inject_pair = (ctl_inject_kind == 3'd2) || (ctl_inject_kind == 3'd5);

  always_ff @(posedge clk) begin
    if (ctl_inject_arm) begin
      inject_kind_q <= ctl_inject_kind;
      inject_all_q <= ctl_inject_kind[2];
      inject_word_q <= inject_payload ? ((32'd1 << ctl_inject_bit) | (inject_pair ? (32'd1 << inject_next_bit) : 32'd0)) : 32'd0;
      inject_field_q <= (ctl_inject_kind == 3'd6) ? 7'b1000000 : ((ctl_inject_kind == 3'd7) ? (7'd1 << (ctl_inject_bit % 5'd6)) : 7'd0);
    end
  end

  assign inject_data_mask = {inject_all_q ? inject_word_q : 32'd0, inject_all_q ? inject_word_q : 32'd0, inject_all_q ? inject_word_q : 32'd0, inject_word_q};
  assign inject_check_mask = {4{inject_field_q}};

  assign inject_armed = inject_arm_q && !inject_used_q && !sts_inject_done;
  assign inject_data = inject_armed && (inject_kind_q != 3'd0) && (inject_kind_q != 3'd3);
  assign inject_tag = inject_armed && (inject_kind_q == 3'd3);
  assign inject_done = (inject_armed && (inject_kind_q == 3'd0)) || (inject_data && write_hit) || inject_tag_done;

  // ==========================================================================
  // Units
  // ==========================================================================

  rpc_bank_lines u_lines (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_set       (td_set_q),
    .mark           (line_mark),
    .hint           (line_hint),
    .lru            (line_lru),
    .touch          (touch),
    .touch_way      (touch_way),
    .mark_set       (mark_set),
    .hint_set       (hint_set),
    .hint_set_way   (hit_way),
    .hint_clear     (hint_clear),
    .hint_clear_way (hit_way),
    .clear_set      (op_set),
    .clear_mark     (clear_mark),
    .clear_hint     (clear_hint),
    .clear_lru      (clear_lru)
  );

  rpc_bank_held u_held (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_tag      (td_tag_q),
    .lookup_set      (td_set_q),
    .lookup_match    (held_match),
    .enqueue         (enqueue),
    .stop_enqueue    (stop_enqueue),
    .stop_finish     (stop_finish),
    .enqueue_write   (td_write_q),
    .enqueue_port    (td_port_q),
    .enqueue_id      (td_id_q),
    .enqueue_beat    (td_beat_q),
    .enqueue_wdata   (td_wdata_q),
    .enqueue_attach  (enqueue_attach),
    .finish          (held_finish),
    .outcome         (td_held_q),
    .outcome_index   (td_index_q),
    .attach          (held_attach),
    .attach_entry    (alloc_one),
    .own_eligible    (own_eligible),
    .own_port        (own_port),
    .entry_replaying (entry_replaying),
    .resources_free  (resources),
    .attached        (held_attached),
    .start           (use_replay),
    .candidate_next  (replay_next),
    .candidate_valid (replay_valid),
    .candidate_own   (replay_own),
    .candidate_index (replay_index),
    .candidate_port  (replay_port),
    .read_write      (held_write),
    .read_port       (held_port),
    .read_id         (held_id),
    .read_tag        (held_tag),
    .read_set        (held_set),
    .read_beat       (held_beat),
    .read_wdata      (held_wdata),
    .crowded_next    (held_crowded),
    .occupied        (held_occupied)
  );

  rpc_bank_miss #(
    .STAGING_LINES (STAGING_LINES)
  ) u_miss (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_tag         (td_tag_q),
    .lookup_set         (td_set_q),
    .line_match         (line_match),
    .line_waiting       (line_waiting),
    .reserved           (reserved),
    .victim_open        (victim_open),
    .free_any           (entry_free),
    .alloc              (alloc),
    .alloc_flush        (td_flush_q),
    .alloc_error        (td_flush_q ? flush_error : set_error),
    .alloc_way          (alloc_way),
    .alloc_victim_valid (|(victim_choice & tag_valid)),
    .alloc_victim_dirty (|(victim_choice & tag_valid & line_dirty)),
    .alloc_victim_tag   (alloc_victim_tag),
    .alloc_stage        (stage_free_index),
    .alloc_write        (td_write_q),
    .alloc_port         (td_port_q),
    .alloc_id           (td_id_q),
    .alloc_beat         (td_beat_q),
    .alloc_wdata        (td_wdata_q),
    .alloc_one          (alloc_one),
    .victim_write       (victim_write),
    .victim_write_match (match),
    .op_inval           (op_inval),
    .op_evict           (op_evict),
    .op_fill            (op_fill),
    .entry_set          (entry_set),
    .entry_way          (entry_way),
    .entry_beat         (entry_beat),
    .entry_stage        (entry_stage),
    .entry_tag          (entry_tag),
    .entry_tag_parity   (entry_tag_parity),
    .entry_write        (entry_write),
    .entry_request_beat (entry_request_beat),
    .entry_wdata        (entry_wdata),
    .entry_dirty        (entry_dirty),
    .entry_valid        (entry_valid),
    .consume            (consume),
    .consume_entry      (op_entry),
    .release_lines      (release_lines),
    .record             (record),
    .record_stage       (record_stage),
    .record_tag         (record_tag),
    .record_set         (record_set),
    .own_eligible       (own_eligible),
    .own_port           (own_port),
    .own_id             (own_id),
    .own_start          (use_replay && replay_own),
    .own_start_entry    (replay_index[1:0]),
    .own_done           (td_own_q),
    .own_outcome_entry  (td_entry_q),
    .replaying          (entry_replaying),
    .stopping           (entry_stopping),
    .held_attached      (held_attached),
    .lookup_request     (td_req_q),
    .fill_count         (fill_count),
    .wb_record_valid    (record_valid),
    .wb_record_tag      (record_line_tag),
    .wb_record_set      (record_line_set),
    .wb_request         (wb_request),
    .entry_victim_tag   (entry_victim_tag),
    .wb_take            (wb_take),
    .wb_take_entry      (wb_take_entry),
    .wb_finish          (wb_finish),
    .wb_finish_entry    (wb_finish_entry),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_tag           (miss_tag),
    .miss_set           (miss_set),
    .miss_stage         (miss_stage),
    .busy               (entries_busy)
  );

  rpc_bank_stage #(
    .STAGING_LINES (STAGING_LINES)
  ) u_stage (
    .clk                (clk),
    .rst_n              (rst_n),
    .free_any           (stage_free),
    .free_index         (stage_free_index),
    .alloc              (alloc),
    .release_lines      (release_lines),
    .record             (record),
    .record_stage       (record_stage),
    .record_tag         (record_tag),
    .record_set         (record_set),
    .wb_done            (wb_done),
    .wb_done_stage      (wb_done_stage),
    .record_valid       (record_valid),
    .record_line_tag    (record_line_tag),
    .record_line_set    (record_line_set),
    .fill_valid         (fill_valid),
    .fill_stage         (fill_stage),
    .fill_data          (fill_data),
    .fill_poison        (fill_poison),
    .fill_count         (fill_count),
    .evict              (evict_write),
    .evict_stage        (e_stage_q),
    .evict_beat         (e_beat_q),
    .evict_data         (evict_data),
    .evict_poison       (evict_poison),
    .fill_read          (use_op && op_fill_s),
    .fill_read_stage    (op_stage),
    .fill_read_beat     (op_beat),
    .read_data          (stage_read_data),
    .read_poison        (stage_read_poison),
    .wb_request         (wb_request),
    .entry_victim_tag   (entry_victim_tag),
    .entry_set          (entry_set),
    .entry_stage        (entry_stage),
    .wb_take            (wb_take),
    .wb_take_entry      (wb_take_entry),
    .wb_finish          (wb_finish),
    .wb_finish_entry    (wb_finish_entry),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_tag             (wb_tag),
    .wb_set             (wb_set),
    .wb_stage           (wb_stage),
    .wb_data_valid      (wb_data_valid),
    .wb_data_ready      (wb_data_ready),
    .wb_data            (wb_data),
    .wb_poison          (wb_poison),
    .wb_last            (wb_last),
    .busy               (stages_busy)
  );

  rpc_bank_maint u_maint (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ctl_walk             (ctl_walk),
    .ctl_flush            (ctl_flush),
    .ctl_bist             (ctl_bist),
    .ctl_hint_valid       (ctl_hint_valid),
    .ctl_hint_tag         (ctl_hint_tag),
    .ctl_hint_set         (ctl_hint_set),
    .sts_hint_ready       (sts_hint_ready),
    .sts_walk_done        (sts_walk_done),
    .sts_flush_done       (sts_flush_done),
    .active               (maint_active),
    .op_inval             (op_inval),
    .op_evict             (op_evict),
    .op_fill              (op_fill),
    .entry_valid          (entry_valid),
    .entry_set            (entry_set),
    .entry_way            (entry_way),
    .entry_beat           (entry_beat),
    .entry_stage          (entry_stage),
    .entry_tag            (entry_tag),
    .entry_tag_parity     (entry_tag_parity),
    .entry_write          (entry_write),
    .entries_busy         (entries_busy),
    .stages_busy          (stages_busy),
    .copy_capture         (copy_capture),
    .copy_set_in          (td_set_q),
    .copy_way_in          (copy_way),
    .copy_word_in         (tag_read[copy_way]),
    .copy_error_in        (set_error),
    .copy_valid           (copy_valid),
    .flush_result         (td_flush_q),
    .flush_advance        (flush_advance),
    .flush_bad            (flush_bad),
    .flush_skip           (flush_skip),
    .inject_tag           (inject_tag),
    .inject_tag_done      (inject_tag_done),
    .slot_grant           (slot_grant),
    .slot_grant_replay    (slot_grant_replay),
    .use_op               (use_op),
    .candidate_next_valid (op_next),
    .op_fill_s            (op_fill_s),
    .op_inval_s           (op_inval_s),
    .op_evict_s           (op_evict_s),
    .op_hint              (op_hint),
    .op_flush             (op_flush),
    .op_entry             (op_entry),
    .op_set               (op_set),
    .op_beat              (op_beat),
    .op_way               (op_way),
    .op_stage             (op_stage),
    .op_tag               (op_tag),
    .op_tag_enable        (op_tag_enable),
    .op_tag_write         (op_tag_write),
    .op_tag_word          (op_tag_word),
    .op_clear_mark        (op_clear_mark),
    .op_clear_hint        (op_clear_hint),
    .op_clear_lru         (op_clear_lru)
  );

  rpc_bank_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (ctl_bist),
    .clear      (ctl_walk || ctl_flush || ctl_bist),
    .active     (bist_active),
    .write      (bist_write),
    .address    (bist_address),
    .tag_enable (bist_tag_enable),
    .pattern    (bist_pattern),
    .data_read  (data_read),
    .check_read (check_read),
    .tag_read   (tag_read),
    .done       (sts_bist_done),
    .fail       (sts_bist_fail)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar way = 0; way < 4; way++) begin : g_way
    rpc_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write[way]),
      .address    (tag_address),
      .write_data (tag_wdata),
      .read_data  (tag_read[way])
    );

    rpc_sram_data u_data (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (data_address),
      .write_data (data_wdata),
      .read_data  (data_read[way])
    );

    rpc_sram_check u_check (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write[way]),
      .address    (data_address),
      .write_data (check_wdata),
      .read_data  (check_read[way])
    );
  end

endmodule
