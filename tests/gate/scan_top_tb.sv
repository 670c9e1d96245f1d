// ===========================================================================
// scan_top_tb.sv : scan shift flush through the top netlist's 20 chains
// ===========================================================================

`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS = 20;

  // The tester drives both clock pins as one 10 ns shift clock
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  wire clk = shift_clk;
  wire ring_clk = shift_clk;

  `include "rpc_top_ports.svh"

  // No L2 in the shift mode
  logic           m_axi_awready = '0;
  logic           m_axi_wready = '0;
  logic           m_axi_bvalid = '0;
  logic [4:0]     m_axi_bid = '0;
  logic [1:0]     m_axi_bresp = '0;
  logic           m_axi_arready = '0;
  logic           m_axi_rvalid = '0;
  logic [4:0]     m_axi_rid = '0;
  logic [127:0]   m_axi_rdata = '0;
  logic [1:0]     m_axi_rresp = '0;
  logic           m_axi_rlast = '0;
  logic           m_axi_ruser = '0;

  rpc_top dut (.*);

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

    // Shift mode, resets inactive; test_mode makes the clamps pass
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    pwr_bank_good = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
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
