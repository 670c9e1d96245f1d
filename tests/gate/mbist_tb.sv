// ===========================================================================
// mbist_tb.sv : memory BIST of every bank, started from the register ring
// ===========================================================================

`timescale 1ns / 1ps

module mbist_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.4717 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  `include "rpc_top_ports.svh"

  wire          m_axi_awready;
  wire          m_axi_wready;
  wire          m_axi_bvalid;
  wire  [4:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_arready;
  wire          m_axi_rvalid;
  wire  [4:0]   m_axi_rid;
  wire  [127:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;
  wire          m_axi_ruser;

  rpc_top dut (.*);

  l2_memory u_l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .wuser   (m_axi_wuser),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .ruser   (m_axi_ruser)
  );

  int errors = 0;

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [31:0] ring_data;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_resp = 1'b0;
    ring_in_write = write;
    ring_in_hop = 4'd0;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_resp === 1'b1) && waited < 8) begin
      waited++;
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1) begin
      errors++;
      $display("MBIST FAIL no ring response for %h", address);
    end
    ring_data = ring_out_data;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam logic [7:0] STATUS      = 8'h01;
  localparam logic [7:0] BIST_CTRL   = 8'h02;
  localparam logic [7:0] BIST_RESULT = 8'h10;

  // Expected failing macros of every bank, 12 bits, from +expect (0 by default)
  logic [11:0] expected;

  task automatic wait_ready(input string when);
    int waited;
    waited = 0;
    ring_access(1'b0, STATUS, '0);
    while (ring_data[2:0] !== 3'd3 && waited < 2000) begin
      waited++;
      ring_access(1'b0, STATUS, '0);
    end
    if (ring_data[2:0] !== 3'd3) begin
      errors++;
      $display("MBIST FAIL not ready %s, STATUS %h", when, ring_data);
    end
  endtask

  initial begin
    int banks;
    int waited;
    int value;
    value = 0;
    void'($value$plusargs("expect=%h", value));
    expected = 12'(value);
    banks = 8;
    void'($value$plusargs("banks=%d", banks));

    pwr_bank_good = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    #10;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after reset");

    for (int bank = 0; bank < banks; bank++) begin
      ring_access(1'b1, BIST_CTRL, 32'h100 | 32'(bank));

      // The result's done bit clears when start clears, and sets at the end
      waited = 0;
      ring_access(1'b0, BIST_CTRL, '0);
      while (ring_data[8] !== 1'b0 && waited < 1000) begin
        waited++;
        ring_access(1'b0, BIST_CTRL, '0);
      end
      waited = 0;
      ring_access(1'b0, BIST_RESULT + 8'(bank), '0);
      while (ring_data[16] !== 1'b1 && waited < 2000) begin
        waited++;
        ring_access(1'b0, BIST_RESULT + 8'(bank), '0);
      end
      if (ring_data[16] !== 1'b1) begin
        errors++;
        $display("MBIST FAIL bank %0d: no result, BIST_RESULT %h", bank, ring_data);
      end else if (ring_data[11:0] !== expected) begin
        errors++;
        $display("MBIST FAIL bank %0d: failing macros %03h, %03h expected", bank, ring_data[11:0], expected);
      end else begin
        $display("bank %0d: failing macros %03h after %0d ring reads", bank, ring_data[11:0], waited);
      end
      wait_ready($sformatf("after the BIST of bank %0d", bank));
    end

    if (errors == 0) $display("MBIST PASS");
    else $display("MBIST FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1000000;
    $display("MBIST FAIL watchdog");
    $finish;
  end

endmodule
