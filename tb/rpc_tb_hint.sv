// ===========================================================================
// rpc_tb_hint.sv : resume-hint port driver and queue checks
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_hint
  import rpc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        hint_ready,
  output logic        hint_valid,
  output logic [33:0] hint_line
);

  bit    have;
  line_t line;

  function automatic void step();
    bit judged;
    judged = core_judged();

    // ready rules
    if (judged && ctl_rst_n !== 1'b1 && hint_ready !== 1'b0)
      fail("hint_ready high during rst_n");
    if (judged && ctl_rst_n === 1'b1 && hint_ready !== 1'b1 && cycle > core_rel_edge + 8) begin
      if (hints_accepted < 16)
        fail($sformatf("hint_ready low after only %0d hints since reset", hints_accepted));
      hint_full_seen = 1;
    end

    // next hint
    if (!have) begin
      if (hint_random && pool.size() != 0 && chance(hint_pct)) begin
        line = pool[urange(0, pool.size() - 1)];
        have = 1;
      end
      else if (hint_q.size() != 0 && hint_q[0].issue_edge <= cycle) begin
        line = hint_q[0].line;
        void'(hint_q.pop_front());
        have = 1;
      end
    end
    hint_valid = have;
    hint_line = have ? line : 34'({urand(), urand()});

    // accepted at the coming edge
    if (have && judged && ctl_rst_n === 1'b1 && hint_ready === 1'b1) begin
      hints_accepted++;
      total_hints++;
      hint_last_edge = cycle + 1;
      have = 0;
    end
  endfunction

  initial begin
    have = 0;
    line = 0;
    hint_valid = 0;
    hint_line = 0;
  end

  always @(negedge clk)
    step();

endmodule
