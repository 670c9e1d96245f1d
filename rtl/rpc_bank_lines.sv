// ===========================================================================
// rpc_bank_lines.sv : pending marks, hint bits and pseudo-LRU per set
// ===========================================================================

module rpc_bank_lines (
  input  logic       clk,

  // Read port for the set in TD
  input  logic [5:0] read_set,
  output logic [3:0] mark,
  output logic [3:0] hint,
  output logic [2:0] lru,

  // Updates from TD, all for read_set
  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic       mark_set,
  input  logic [1:0] mark_way,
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

  logic [3:0] mark_q       [64];
  logic [3:0] hint_q       [64];
  logic [2:0] lru_q        [64];
  logic [3:0] mark_next    [64];
  logic [3:0] hint_next    [64];
  logic [2:0] lru_next     [64];
  logic [63:0] mark_enable;
  logic [63:0] hint_enable;
  logic [63:0] lru_enable;

  logic [3:0] mark_one;
  logic [3:0] hint_set_one;
  logic [3:0] hint_clear_one;
  logic [2:0] touched;

  assign mark = mark_q[read_set];
  assign hint = hint_q[read_set];
  assign lru = lru_q[read_set];

  assign mark_one = 4'b0001 << mark_way;
  assign hint_set_one = 4'b0001 << hint_set_way;
  assign hint_clear_one = 4'b0001 << hint_clear_way;

  // Touch points every bit on the way's path away from it
  always_comb begin
    touched = lru;
    touched[0] = ~touch_way[1];
    if (touch_way[1]) begin
      touched[2] = ~touch_way[0];
    end else begin
      touched[1] = ~touch_way[0];
    end
  end

  // Next state per set
  //
  // A mark set by TD wins over a clear in S of the same line, because the
  // write hit read the tag before that tag write. A hint clear wins over a
  // hint set, because the clearing tag write evicts or refills the line.
  always_comb begin
    for (int set_index = 0; set_index < 64; set_index++) begin
      logic in_td;
      logic in_s;
      in_td = (read_set == 6'(set_index));
      in_s = (clear_set == 6'(set_index));

      mark_next[set_index] = mark_q[set_index];
      if (in_s) begin
        mark_next[set_index] = mark_next[set_index] & ~clear_mark;
      end
      if (in_td && mark_set) begin
        mark_next[set_index] = mark_next[set_index] | mark_one;
      end
      mark_enable[set_index] = (in_s && (|clear_mark)) || (in_td && mark_set);

      hint_next[set_index] = hint_q[set_index];
      if (in_td && hint_set) begin
        hint_next[set_index] = hint_next[set_index] | hint_set_one;
      end
      if (in_td && hint_clear) begin
        hint_next[set_index] = hint_next[set_index] & ~hint_clear_one;
      end
      if (in_s) begin
        hint_next[set_index] = hint_next[set_index] & ~clear_hint;
      end
      hint_enable[set_index] = (in_s && (|clear_hint)) || (in_td && (hint_set || hint_clear));

      lru_next[set_index] = touched;
      if (in_s && clear_lru) begin
        lru_next[set_index] = '0;
      end
      lru_enable[set_index] = (in_s && clear_lru) || (in_td && touch);
    end
  end

  always_ff @(posedge clk) begin
    for (int set_index = 0; set_index < 64; set_index++) begin
      if (mark_enable[set_index]) mark_q[set_index] <= mark_next[set_index];
      if (hint_enable[set_index]) hint_q[set_index] <= hint_next[set_index];
      if (lru_enable[set_index]) lru_q[set_index] <= lru_next[set_index];
    end
  end

endmodule
