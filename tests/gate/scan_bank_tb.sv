// ===========================================================================
// scan_bank_tb.sv : scan shift flush through the bank netlist's chains
// ===========================================================================

`timescale 1ns / 1ps

module scan_bank_tb;

  localparam int CHAINS = 2;

  // One 10 ns shift clock
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst_n = 1'b1;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  // Functional inputs held at zero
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
  logic         miss_ready = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_stage = '0;
  logic [127:0] fill_data = '0;
  logic         fill_poison = 1'b0;
  logic         fill_last = 1'b0;
  logic         wb_ready = 1'b0;
  logic         wb_data_ready = 1'b0;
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

  wire          rsp_valid;
  wire  [1:0]   rsp_port;
  wire          rsp_write;
  wire  [5:0]   rsp_id;
  wire  [127:0] rsp_data;
  wire          rsp_err;
  wire          slot_req;
  wire          slot_replay;
  wire  [1:0]   slot_port;
  wire          slot_stop;
  wire          miss_valid;
  wire  [24:0]  miss_tag;
  wire  [5:0]   miss_set;
  wire  [1:0]   miss_stage;
  wire          wb_valid;
  wire  [24:0]  wb_tag;
  wire  [5:0]   wb_set;
  wire  [1:0]   wb_stage;
  wire          wb_data_valid;
  wire  [127:0] wb_data;
  wire          wb_poison;
  wire          wb_last;
  wire          sts_hint_ready;
  wire          sts_walk_done;
  wire          sts_flush_done;
  wire          sts_bist_done;
  wire  [11:0]  sts_bist_fail;
  wire          sts_idle;
  wire          sts_inject_done;
  wire  [2:0]   sts_corr;
  wire          sts_err_valid;
  wire          sts_err_poison;
  wire  [24:0]  sts_err_tag;
  wire  [5:0]   sts_err_set;
  wire  [1:0]   sts_err_beat;
  wire          sts_tag_err;

  rpc_bank dut (.*);

  // Stream: 0011 repeated, a 16-bit marker after 64 cycles, then 0011 again.
  // scan_out is sampled just before each rising edge, so a chain of L flops
  // returns the bit shifted in L edges earlier.
  int cycles;
  logic [15:0] marker = 16'b1110_1011_0100_0001;

  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle >= 64 && cycle < 80) return marker[15 - (cycle - 64)] ^ chain[0];
    return (((cycle + chain) % 4) >= 2);
  endfunction

  string shifted_in[CHAINS];
  string shifted_out[CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain] = {shifted_out[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
        scan_in[chain] = stream_bit(chain, cycle);
        shifted_in[chain] = {shifted_in[chain], scan_in[chain] ? "1" : "0"};
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("IN %0d %s", chain, shifted_in[chain]);
      $display("OUT %0d %s", chain, shifted_out[chain]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
