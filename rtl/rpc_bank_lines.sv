// ===========================================================================
// rpc_bank_lines.sv : pending marks, hint bits and pseudo-LRU per set
// ===========================================================================

module rpc_bank_lines (
  input  logic       clk,
  input  logic       rst_n,

  // Read port for the set in TD
  input  logic [5:0] read_set,
  output logic [3:0] mark,
  output logic [3:0] hint,
  output logic [2:0] lru,

  // Updates from TD, all for read_set
  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic [3:0] mark_set,
  input  logic       hint_set,
  input  logic [1:0] hint_set_way,
  input  logic       hint_clear,
  input  logic [1:0] hint_clear_way,

  // Clears from maintenance tag writes in S
  input  logic [5:0] clear_set,
  input  logic [3:0] clear_mark,
  input  logic [3:0] clear_hint,
  input  logic       clear_lru
);

  logic [3:0]  mark_q [64];
  logic [3:0]  hint_q [64];
  logic [2:0]  lru_q  [64];

  // Update register
  //
  // TD's new values for its set are registered here and written to the set
  // one edge later, so the late TD decisions load a dozen flops rather than
  // fan out to all 64 sets. Reads of that set in the meantime take the
  // registered values.
  logic        update_q;
  logic [5:0]  update_set_q;
  logic [3:0]  update_mark_q;
  logic [3:0]  update_hint_q;
  logic [2:0]  update_lru_q;

  logic        pending_here;
  logic        same;
  logic [3:0]  stored_mark;
  logic [3:0]  stored_hint;
  logic [2:0]  stored_lru;
  logic [3:0]  hint_set_one;
  logic [3:0]  hint_clear_one;
  logic [2:0]  touched;
  logic [3:0]  td_mark;
  logic [3:0]  td_hint;
  logic [2:0]  td_lru;
  logic        td_update;
  logic [63:0] in_update;
  logic [63:0] in_s;

  // Read with the pending update
  assign pending_here = update_q && (update_set_q == read_set);
  assign stored_mark = mark_q[read_set];
  assign stored_hint = hint_q[read_set];
  assign stored_lru = lru_q[read_set];
  assign mark = pending_here ? update_mark_q : stored_mark;
  assign hint = pending_here ? update_hint_q : stored_hint;
  assign lru = pending_here ? update_lru_q : stored_lru;

  assign same = (read_set == clear_set);
  assign hint_set_one = 4'b0001 << hint_set_way;
  assign hint_clear_one = 4'b0001 << hint_clear_way;

  // Touch points every bit on the way's path away from it
  always_comb begin
    touched = lru;
    if (touch) begin
      touched[0] = ~touch_way[1];
      if (touch_way[1]) begin
        touched[2] = ~touch_way[0];
      end else begin
        touched[1] = ~touch_way[0];
      end
    end
  end

  // New values of the set in TD
  //
  // A mark set by TD wins over a clear in S of the same line, because the
  // write hit read the tag before that tag write. A hint clear wins over a
  // hint set, because the clearing tag write evicts or refills the line.
  assign td_mark = (mark & ~(same ? clear_mark : 4'b0000)) | mark_set;
  assign td_hint = (hint | (hint_set ? hint_set_one : 4'b0000)) & ~(hint_clear ? hint_clear_one : 4'b0000) & ~(same ? clear_hint : 4'b0000);
  assign td_lru = (same && clear_lru) ? 3'd0 : touched;
  assign td_update = touch || (|mark_set) || hint_set || hint_clear || (same && ((|clear_mark) || (|clear_hint) || clear_lru));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= td_update;
    end
  end

  always_ff @(posedge clk) begin
    if (td_update) begin
      update_set_q <= read_set;
      update_mark_q <= td_mark;
      update_hint_q <= td_hint;
      update_lru_q <= td_lru;
    end
  end

  // Array write: the registered update, or a clear from S
  //
  // A clear in S for the set being written is applied to the registered
  // values, since its tag write follows the tag read of that update.
  assign in_update = update_q ? (64'd1 << update_set_q) : 64'd0;
  assign in_s = 64'd1 << clear_set;

  always_ff @(posedge clk) begin
    for (int set_index = 0; set_index < 64; set_index++) begin
      if (in_update[set_index] || (in_s[set_index] && ((|clear_mark) || (|clear_hint) || clear_lru))) begin
        if (in_update[set_index]) begin
          mark_q[set_index] <= update_mark_q & ~(in_s[set_index] ? clear_mark : 4'b0000);
          hint_q[set_index] <= update_hint_q & ~(in_s[set_index] ? clear_hint : 4'b0000);
          lru_q[set_index] <= (in_s[set_index] && clear_lru) ? 3'd0 : update_lru_q;
        end else begin
          mark_q[set_index] <= mark_q[set_index] & ~clear_mark;
          hint_q[set_index] <= hint_q[set_index] & ~clear_hint;
          lru_q[set_index] <= clear_lru ? 3'd0 : lru_q[set_index];
        end
      end
    end
  end

endmodule
