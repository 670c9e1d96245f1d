// ===========================================================================
// rpc_bank_maint.sv : walk, flush, hints, mark copies and slot operations
// ===========================================================================

module rpc_bank_maint (
  input  logic         clk,
  input  logic         rst_n,

  // Commands
  input  logic         ctl_walk,
  input  logic         ctl_flush,
  input  logic         ctl_bist,
  input  logic         ctl_hint_valid,
  input  logic [24:0]  ctl_hint_tag,
  input  logic [5:0]   ctl_hint_set,
  output logic         sts_hint_ready,
  output logic         sts_walk_done,
  output logic         sts_flush_done,
  output logic         active,

  // Miss entry operations
  input  logic [3:0]   op_inval,
  input  logic [3:0]   op_evict,
  input  logic [3:0]   op_fill,
  input  logic [3:0]   entry_valid,
  input  logic [5:0]   entry_set   [4],
  input  logic [1:0]   entry_way   [4],
  input  logic [1:0]   entry_beat  [4],
  input  logic [1:0]   entry_stage [4],
  input  logic [24:0]  entry_tag   [4],
  input  logic [3:0]   entry_tag_parity,
  input  logic         entry_write [4],
  input  logic         entries_busy,
  input  logic         stages_busy,

  // Copy capture and flush result from TD
  input  logic         copy_capture,
  input  logic [5:0]   copy_set_in,
  input  logic [1:0]   copy_way_in,
  input  logic [27:0]  copy_word_in,
  input  logic         copy_error_in,
  output logic         copy_valid,
  input  logic         flush_result,
  input  logic         flush_advance,
  input  logic [3:0]   flush_bad,
  output logic [3:0]   flush_skip,

  // Tag parity injection for the next valid tag write
  input  logic         inject_tag,
  output logic         inject_tag_done,

  // Slot grant in S
  input  logic         slot_grant,
  input  logic         slot_grant_replay,
  output logic         use_op,
  output logic         candidate_next_valid,
  output logic         op_fill_s,
  output logic         op_inval_s,
  output logic         op_evict_s,
  output logic         op_hint,
  output logic         op_flush,
  output logic [1:0]   op_entry,
  output logic [5:0]   op_set,
  output logic [1:0]   op_beat,
  output logic [1:0]   op_way,
  output logic [1:0]   op_stage,
  output logic [24:0]  op_tag,
  output logic         op_tag_enable,
  output logic [3:0]   op_tag_write,
  output logic [27:0]  op_tag_word,
  output logic [3:0]   op_clear_mark,
  output logic [3:0]   op_clear_hint,
  output logic         op_clear_lru
);

  // Engine state
  logic        walked_q;
  logic        walk_q;
  logic [5:0]  walk_set_q;
  logic        flush_q;
  logic        scan_q;
  logic        scan_wait_q;
  logic [5:0]  scan_set_q;
  logic        hint_q;
  logic [24:0] hint_tag_q;
  logic [5:0]  hint_set_q;
  logic        copy_q;
  logic [5:0]  copy_set_q;
  logic [1:0]  copy_way_q;
  logic [24:0] copy_tag_q;
  logic        copy_parity_q;
  logic        copy_error_q;

  // Candidate register
  logic        cand_valid_q;
  logic        cand_walk_q;
  logic        cand_copy_q;
  logic        cand_fill_q;
  logic        cand_inval_q;
  logic        cand_evict_q;
  logic        cand_hint_q;
  logic        cand_flush_q;
  logic        cand_inject_q;

  logic        ctl_any;
  logic        consumed_walk;
  logic        consumed_copy;
  logic        consumed_hint;
  logic        consumed_flush;
  logic        copy_reserved;
  logic        hint_take;

  assign ctl_any = ctl_walk || ctl_flush || ctl_bist;
  assign use_op = slot_grant && !slot_grant_replay && cand_valid_q;

  assign consumed_walk = use_op && cand_walk_q;
  assign consumed_copy = use_op && cand_copy_q;
  assign consumed_hint = use_op && cand_hint_q;
  assign consumed_flush = use_op && cand_flush_q;

  // Walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 1'b0;
    end else if (ctl_walk || consumed_walk) begin
      walk_q <= ctl_walk || (walk_set_q != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_walk || consumed_walk) begin
      walk_set_q <= ctl_walk ? 6'd0 : (walk_set_q + 6'd1);
    end
  end

  // The bank works on its own only between a walk and the next BIST run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walked_q <= 1'b0;
    end else if (ctl_walk || ctl_bist || consumed_walk) begin
      walked_q <= !ctl_walk && !ctl_bist && (walk_set_q == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_walk_done <= 1'b0;
    end else if (ctl_any || consumed_walk) begin
      sts_walk_done <= !ctl_any && (walk_set_q == 6'd63);
    end
  end


  // Flush scanner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= 1'b0;
    end else if (ctl_flush || (flush_result && flush_advance)) begin
      scan_q <= ctl_flush || (scan_set_q != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_flush || (flush_result && flush_advance)) begin
      scan_set_q <= ctl_flush ? 6'd0 : (scan_set_q + 6'd1);
    end
  end

  // Ways of the scanned set found in error, left out of its next read
  always_ff @(posedge clk) begin
    if (ctl_flush || flush_result) begin
      flush_skip <= (ctl_flush || flush_advance) ? 4'b0000 : (flush_skip | flush_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_wait_q <= 1'b0;
    end else if (consumed_flush || flush_result) begin
      scan_wait_q <= consumed_flush;
    end
  end

  // The flush ends once the scan has passed set 63, every entry is free
  // and every write-back has its B response.
  logic flush_end;

  assign flush_end = flush_q && !scan_q && !entries_busy && !stages_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else if (ctl_flush || flush_end) begin
      flush_q <= ctl_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_flush_done <= 1'b0;
    end else if (ctl_any || flush_end) begin
      sts_flush_done <= !ctl_any;
    end
  end

  // Hint buffer
  assign hint_take = ctl_hint_valid && sts_hint_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_q <= 1'b0;
    end else if (hint_take || consumed_hint) begin
      hint_q <= hint_take;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_take) begin
      hint_tag_q <= ctl_hint_tag;
      hint_set_q <= ctl_hint_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_hint_ready <= 1'b0;
    end else begin
      sts_hint_ready <= walked_q && !ctl_walk && !ctl_bist && !((hint_q && !consumed_hint) || hint_take);
    end
  end

  // Copy register
  //
  // A copy whose way has been reserved since is dropped, because the miss
  // entry took the line's dirty state at allocation. Waiting would let the
  // copy write an old tag over the way's next line. A copy taken in a set
  // with a tag parity error is dropped too. The capture leaves out the
  // parity check, which is the deepest term of TD, and the tag's parity is
  // taken from its stored parity, valid and dirty bits, which a set without
  // error makes equal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_q <= 1'b0;
    end else if (ctl_walk || ctl_bist || copy_capture || consumed_copy || copy_reserved || copy_error_q) begin
      copy_q <= !ctl_walk && !ctl_bist && copy_capture;
    end
  end

  // The fields load in every cycle in which the register is empty, so that
  // only copy_q waits for the capture decision.
  always_ff @(posedge clk) begin
    if (!copy_q) begin
      copy_set_q <= copy_set_in;
      copy_way_q <= copy_way_in;
      copy_tag_q <= copy_word_in[24:0];
      copy_parity_q <= ^copy_word_in[27:25];
      copy_error_q <= copy_error_in;
    end
  end

  assign copy_valid = copy_q;

  always_comb begin
    copy_reserved = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (copy_q && entry_valid[entry] && (entry_set[entry] == copy_set_q) && (entry_way[entry] == copy_way_q)) begin
        copy_reserved = 1'b1;
      end
    end
  end

  // Candidate choice
  //
  // Priority is walk, copy, fill, invalidate, evict, hint, flush. The choice
  // uses registered state only, so the grant inputs reach nothing but the
  // valid bit: after a grant the candidate stays empty for one cycle, while
  // the granted operation's owner moves on. The walk alone steps straight
  // to its next set, which needs only a 6-bit choice on the grant.
  logic [3:0]  avail_fill;
  logic [3:0]  avail_inval;
  logic [3:0]  avail_evict;
  logic        avail_walk;
  logic        avail_copy;
  logic        avail_hint;
  logic        avail_flush;
  logic        next_valid;
  logic        next_walk;
  logic        next_copy;
  logic        next_fill;
  logic        next_inval;
  logic        next_evict;
  logic        next_hint;
  logic        next_flush;
  logic [1:0]  next_entry;
  logic [3:0]  next_entry_ops;

  assign avail_walk = walk_q;
  assign avail_copy = walked_q && copy_q && !copy_reserved;
  assign avail_fill = op_fill;
  assign avail_inval = op_inval;
  assign avail_evict = op_evict;
  assign avail_hint = walked_q && hint_q;
  assign avail_flush = walked_q && scan_q && !scan_wait_q;

  assign next_entry_ops = (|avail_fill) ? avail_fill : ((|avail_inval) ? avail_inval : avail_evict);

  always_comb begin
    next_entry = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (next_entry_ops[entry]) begin
        next_entry = 2'(entry);
      end
    end
  end

  always_comb begin
    next_walk = avail_walk;
    next_copy = !next_walk && avail_copy;
    next_fill = !next_walk && !next_copy && (|avail_fill);
    next_inval = !next_walk && !next_copy && !(|avail_fill) && (|avail_inval);
    next_evict = !next_walk && !next_copy && !(|avail_fill) && !(|avail_inval) && (|avail_evict);
    next_hint = !next_walk && !next_copy && !(|next_entry_ops) && avail_hint;
    next_flush = !next_walk && !next_copy && !(|next_entry_ops) && !avail_hint && avail_flush;
    next_valid = next_walk || next_copy || (|next_entry_ops) || next_hint || next_flush;
  end

  logic walk_on;

  assign walk_on = consumed_walk && (walk_set_q != 6'd63);
  assign candidate_next_valid = next_valid && (!use_op || walk_on);

  // Candidate fields
  logic [5:0]  next_set;
  logic [1:0]  next_way;
  logic [1:0]  next_beat;
  logic        next_last;
  logic [24:0] next_tag;
  logic        next_parity;
  logic        next_tag_enable;
  logic [3:0]  next_tag_write;
  logic        next_dirty;
  logic        next_tag_valid;
  logic [3:0]  next_clear_mark;
  logic [3:0]  next_clear_hint;

  always_comb begin
    next_set = entry_set[next_entry];
    next_way = entry_way[next_entry];
    next_beat = next_inval ? 2'd0 : entry_beat[next_entry];
    next_tag = entry_tag[next_entry];
    next_parity = entry_tag_parity[next_entry];
    next_dirty = entry_write[next_entry];
    next_last = next_fill && (entry_beat[next_entry] == 2'd3);
    next_tag_valid = next_last;
    next_tag_enable = next_inval || next_last;
    next_tag_write = (next_inval || next_last) ? (4'b0001 << entry_way[next_entry]) : 4'b0000;
    next_clear_mark = next_tag_write;
    next_clear_hint = next_tag_write;
    if (next_walk) begin
      next_set = walk_set_q;
      next_tag_enable = 1'b1;
      next_tag_write = 4'b1111;
      next_tag_valid = 1'b0;
      next_clear_mark = 4'b1111;
      next_clear_hint = 4'b1111;
    end else if (next_copy) begin
      next_set = copy_set_q;
      next_way = copy_way_q;
      next_tag = copy_tag_q;
      next_parity = copy_parity_q;
      next_dirty = 1'b1;
      next_tag_valid = 1'b1;
      next_tag_enable = 1'b1;
      next_tag_write = 4'b0001 << copy_way_q;
      next_clear_mark = 4'b0001 << copy_way_q;
      next_clear_hint = 4'b0000;
    end else if (next_hint) begin
      next_set = hint_set_q;
      next_tag = hint_tag_q;
      next_tag_enable = 1'b1;
    end else if (next_flush) begin
      next_set = scan_set_q;
      next_tag_enable = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= candidate_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      cand_walk_q <= next_walk;
      cand_copy_q <= next_copy;
      cand_fill_q <= next_fill;
      cand_inval_q <= next_inval;
      cand_evict_q <= next_evict;
      cand_hint_q <= next_hint;
      cand_flush_q <= next_flush;
      cand_inject_q <= inject_tag && next_tag_valid;
      op_entry <= next_entry;
      op_set <= walk_on ? (walk_set_q + 6'd1) : next_set;
      op_way <= next_way;
      op_beat <= next_beat;
      op_stage <= entry_stage[next_entry];
      op_tag <= next_tag;
      op_tag_enable <= next_tag_enable;
      op_tag_write <= next_tag_write;
      op_tag_word[24:0] <= next_tag_valid ? next_tag : 25'd0;
      op_tag_word[25] <= next_tag_valid;
      op_tag_word[26] <= next_tag_valid && next_dirty;
      op_tag_word[27] <= next_tag_valid && (next_parity ^ 1'b1 ^ next_dirty ^ inject_tag);
      op_clear_mark <= next_clear_mark;
      op_clear_hint <= next_clear_hint;
      op_clear_lru <= next_walk;
    end
  end

  assign op_fill_s = cand_fill_q;
  assign op_inval_s = cand_inval_q;
  assign op_evict_s = cand_evict_q;
  assign op_hint = cand_hint_q;
  assign op_flush = cand_flush_q;
  assign inject_tag_done = use_op && cand_inject_q;

  assign active = walk_q || flush_q || hint_q || copy_q;

endmodule
