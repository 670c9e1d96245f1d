// ===========================================================================
// xstate_tb.sv : four-state run, no control output unknown after reset
// ===========================================================================

`timescale 1ns / 1ps

module xstate_tb;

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

  // ==========================================================================
  // Outputs judged
  // ==========================================================================

  // Control outputs, and the response fields that are zero while idle
  wire [9:0] ready_valid = {sh0_req_ready, sh1_req_ready, tr0_req_ready, tr1_req_ready, hint_ready,
                            m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};
  wire [3:0] rsp_valid = {sh0_rsp_valid, sh1_rsp_valid, tr0_rsp_valid, tr1_rsp_valid};
  wire [4*136-1:0] rsp_fields = {sh0_rsp_write, sh0_rsp_id, sh0_rsp_data, sh0_rsp_err,
                                 sh1_rsp_write, sh1_rsp_id, sh1_rsp_data, sh1_rsp_err,
                                 tr0_rsp_write, tr0_rsp_id, tr0_rsp_data, tr0_rsp_err,
                                 tr1_rsp_write, tr1_rsp_id, tr1_rsp_data, tr1_rsp_err};

  // Fields judged only while their valid is high
  wire [44:0]  aw_fields = {m_axi_awid, m_axi_awaddr};
  wire [129:0] w_fields = {m_axi_wlast, m_axi_wuser, m_axi_wdata};
  wire [44:0]  ar_fields = {m_axi_arid, m_axi_araddr};
  wire [46:0]  ring_fields = {ring_out_resp, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data};

  bit checking = 1'b0;
  int errors = 0;
  int checked_edges = 0;

  task automatic unknown(input string what);
    errors++;
    if (errors <= 20) $display("XSTATE FAIL %t: %s unknown", $realtime, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_edges++;
      if ((^ready_valid) === 1'bx) unknown($sformatf("ready or valid %b", ready_valid));
      if ((^rsp_valid) === 1'bx) unknown($sformatf("rsp_valid %b", rsp_valid));
      if ((^rsp_fields) === 1'bx) unknown("a response field");
      if ((^pwr_off_ack) === 1'bx) unknown("pwr_off_ack");
      if (m_axi_awvalid === 1'b1 && (^aw_fields) === 1'bx) unknown("AW field while awvalid");
      if (m_axi_wvalid === 1'b1 && (^w_fields) === 1'bx) unknown("W field while wvalid");
      if (m_axi_arvalid === 1'b1 && (^ar_fields) === 1'bx) unknown("AR field while arvalid");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ((^ring_out_valid) === 1'bx) unknown("ring_out_valid");
      if (ring_out_valid === 1'b1 && (^ring_fields) === 1'bx) unknown("ring field while valid");
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  int responses[4];
  logic [127:0] last_data[4];
  logic last_err[4];

  always @(posedge clk) begin
    if (sh0_rsp_valid === 1'b1) begin responses[0]++; last_data[0] = sh0_rsp_data; last_err[0] = sh0_rsp_err; end
    if (sh1_rsp_valid === 1'b1) begin responses[1]++; last_data[1] = sh1_rsp_data; last_err[1] = sh1_rsp_err; end
    if (tr0_rsp_valid === 1'b1) begin responses[2]++; last_data[2] = tr0_rsp_data; last_err[2] = tr0_rsp_err; end
    if (tr1_rsp_valid === 1'b1) begin responses[3]++; last_data[3] = tr1_rsp_data; last_err[3] = tr1_rsp_err; end
  end

  function automatic logic port_ready(input int port);
    case (port)
      0: return sh0_req_ready;
      1: return sh1_req_ready;
      2: return tr0_req_ready;
      default: return tr1_req_ready;
    endcase
  endfunction

  task automatic drive(input int port, input logic valid, input logic write, input logic [39:0] address,
                       input logic [127:0] data, input logic [5:0] id);
    case (port)
      0: begin sh0_req_valid = valid; sh0_req_write = write; sh0_req_addr = address; sh0_req_wdata = data; sh0_req_id = id; end
      1: begin sh1_req_valid = valid; sh1_req_write = write; sh1_req_addr = address; sh1_req_wdata = data; sh1_req_id = id; end
      2: begin tr0_req_valid = valid; tr0_req_write = write; tr0_req_addr = address; tr0_req_wdata = data; tr0_req_id = id; end
      default: begin tr1_req_valid = valid; tr1_req_write = write; tr1_req_addr = address; tr1_req_wdata = data; tr1_req_id = id; end
    endcase
  endtask

  // One request, held until accepted, then its response
  task automatic request(input int port, input logic write, input logic [39:0] address, input logic [127:0] data);
    int seen;
    int waited;
    seen = responses[port];
    @(negedge clk);
    drive(port, 1'b1, write, address, data, 6'(port + 1));
    waited = 0;
    @(posedge clk);
    while (port_ready(port) !== 1'b1 && waited < 2000) begin
      waited++;
      @(posedge clk);
    end
    @(negedge clk);
    drive(port, 1'b0, 1'b0, '0, '0, '0);
    waited = 0;
    while (responses[port] == seen && waited < 500) begin
      waited++;
      @(negedge clk);
    end
    if (responses[port] == seen) begin
      errors++;
      $display("XSTATE FAIL port %0d: no response to %h", port, address);
    end
  endtask

  function automatic logic [127:0] l2_beat(input logic [39:0] address);
    return u_l2.background(address[39:6], int'(address[5:4]));
  endfunction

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
      $display("XSTATE FAIL no ring response for %h", address);
    end
    ring_data = ring_out_data;
  endtask

  // ==========================================================================
  // Start state
  // ==========================================================================

  // The ring's request toggle has no reset and may start in either state. A
  // four-state run never resolves an unknown toggle, so it starts from the
  // value given by +toggle (0 by default) at the path in HANDSHAKE_TOGGLE.
`ifdef HANDSHAKE_TOGGLE
  initial begin : start_toggle
    int value;
    value = 0;
    void'($value$plusargs("toggle=%d", value));
    `HANDSHAKE_TOGGLE = value[0];
    $display("request toggle starts at %0d", value[0]);
  end
`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam logic [39:0] LINE_A = {25'h5, 6'd1, 3'd0, 6'd0};
  localparam logic [39:0] LINE_B = {25'h9, 6'd2, 3'd5, 6'd0};

  initial begin
    int waited;
    $timeformat(-9, 3, " ns", 0);
    pwr_bank_good = 1'b1;

    // Both resets asserted after the start, past their minimum lengths
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    checking = 1'b1;
    ring_rst_n = 1'b1;
    #10;
    @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (sh0_req_ready !== 1'b1 && waited < 3000) begin
      waited++;
      @(negedge clk);
    end
    if (sh0_req_ready !== 1'b1) begin
      errors++;
      $display("XSTATE FAIL the cache did not become ready");
    end
    $display("ready %0d cycles after reset", waited);

    request(0, 1'b0, LINE_A + 40'h10, '0);
    if (last_data[0] !== l2_beat(LINE_A + 40'h10) || last_err[0] !== 1'b0) begin
      errors++;
      $display("XSTATE FAIL miss returned %h", last_data[0]);
    end
    request(1, 1'b1, LINE_A + 40'h20, 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210);
    request(2, 1'b0, LINE_A + 40'h20, '0);
    if (last_data[2] !== 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210) begin
      errors++;
      $display("XSTATE FAIL hit returned %h", last_data[2]);
    end
    request(3, 1'b0, LINE_B, '0);

    @(negedge clk);
    hint_line = LINE_A[39:6];
    hint_valid = 1'b1;
    @(negedge clk);
    hint_valid = 1'b0;

    ring_access(1'b0, 8'h01, '0);
    $display("STATUS %h", ring_data);
    if (ring_data[2:0] !== 3'd3) begin
      errors++;
      $display("XSTATE FAIL STATUS %h, not ready", ring_data);
    end
    repeat (50) @(negedge clk);

    $display("checked %0d clock edges, %0d responses", checked_edges,
             responses[0] + responses[1] + responses[2] + responses[3]);
    if (errors == 0) $display("XSTATE PASS");
    else $display("XSTATE FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XSTATE FAIL watchdog");
    $finish;
  end

endmodule
