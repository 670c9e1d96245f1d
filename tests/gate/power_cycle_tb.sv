// ===========================================================================
// power_cycle_tb.sv : four-state power cycle with the bank outputs unknown
// ===========================================================================

`timescale 1ns / 1ps

// Every output of bank b, unknown while VDD_BANK is off
`define FORCE_BANK(b) \
  force dut.u_bank``b.scan_out = 'x; \
  force dut.u_bank``b.rsp_valid = 'x; \
  force dut.u_bank``b.rsp_port = 'x; \
  force dut.u_bank``b.rsp_write = 'x; \
  force dut.u_bank``b.rsp_id = 'x; \
  force dut.u_bank``b.rsp_data = 'x; \
  force dut.u_bank``b.rsp_err = 'x; \
  force dut.u_bank``b.slot_req = 'x; \
  force dut.u_bank``b.slot_replay = 'x; \
  force dut.u_bank``b.slot_port = 'x; \
  force dut.u_bank``b.slot_stop = 'x; \
  force dut.u_bank``b.miss_valid = 'x; \
  force dut.u_bank``b.miss_tag = 'x; \
  force dut.u_bank``b.miss_set = 'x; \
  force dut.u_bank``b.miss_stage = 'x; \
  force dut.u_bank``b.wb_valid = 'x; \
  force dut.u_bank``b.wb_tag = 'x; \
  force dut.u_bank``b.wb_set = 'x; \
  force dut.u_bank``b.wb_stage = 'x; \
  force dut.u_bank``b.wb_data_valid = 'x; \
  force dut.u_bank``b.wb_data = 'x; \
  force dut.u_bank``b.wb_poison = 'x; \
  force dut.u_bank``b.wb_last = 'x; \
  force dut.u_bank``b.sts_hint_ready = 'x; \
  force dut.u_bank``b.sts_walk_done = 'x; \
  force dut.u_bank``b.sts_flush_done = 'x; \
  force dut.u_bank``b.sts_bist_done = 'x; \
  force dut.u_bank``b.sts_bist_fail = 'x; \
  force dut.u_bank``b.sts_idle = 'x; \
  force dut.u_bank``b.sts_inject_done = 'x; \
  force dut.u_bank``b.sts_corr = 'x; \
  force dut.u_bank``b.sts_err_valid = 'x; \
  force dut.u_bank``b.sts_err_poison = 'x; \
  force dut.u_bank``b.sts_err_tag = 'x; \
  force dut.u_bank``b.sts_err_set = 'x; \
  force dut.u_bank``b.sts_err_beat = 'x; \
  force dut.u_bank``b.sts_tag_err = 'x;

`define RELEASE_BANK(b) \
  release dut.u_bank``b.scan_out; \
  release dut.u_bank``b.rsp_valid; \
  release dut.u_bank``b.rsp_port; \
  release dut.u_bank``b.rsp_write; \
  release dut.u_bank``b.rsp_id; \
  release dut.u_bank``b.rsp_data; \
  release dut.u_bank``b.rsp_err; \
  release dut.u_bank``b.slot_req; \
  release dut.u_bank``b.slot_replay; \
  release dut.u_bank``b.slot_port; \
  release dut.u_bank``b.slot_stop; \
  release dut.u_bank``b.miss_valid; \
  release dut.u_bank``b.miss_tag; \
  release dut.u_bank``b.miss_set; \
  release dut.u_bank``b.miss_stage; \
  release dut.u_bank``b.wb_valid; \
  release dut.u_bank``b.wb_tag; \
  release dut.u_bank``b.wb_set; \
  release dut.u_bank``b.wb_stage; \
  release dut.u_bank``b.wb_data_valid; \
  release dut.u_bank``b.wb_data; \
  release dut.u_bank``b.wb_poison; \
  release dut.u_bank``b.wb_last; \
  release dut.u_bank``b.sts_hint_ready; \
  release dut.u_bank``b.sts_walk_done; \
  release dut.u_bank``b.sts_flush_done; \
  release dut.u_bank``b.sts_bist_done; \
  release dut.u_bank``b.sts_bist_fail; \
  release dut.u_bank``b.sts_idle; \
  release dut.u_bank``b.sts_inject_done; \
  release dut.u_bank``b.sts_corr; \
  release dut.u_bank``b.sts_err_valid; \
  release dut.u_bank``b.sts_err_poison; \
  release dut.u_bank``b.sts_err_tag; \
  release dut.u_bank``b.sts_err_set; \
  release dut.u_bank``b.sts_err_beat; \
  release dut.u_bank``b.sts_tag_err;

// Macro contents are lost with the supply
`ifndef BANK_NETLIST
`define LOSE_MACROS(b, w) \
  for (int address = 0; address < 256; address++) begin \
    dut.u_bank``b.g_way[w].u_data.u_macro.memory[address] = 'x; \
    dut.u_bank``b.g_way[w].u_check.u_macro.memory[address] = 'x; \
    if (address < 64) dut.u_bank``b.g_way[w].u_tag.u_macro.memory[address] = 'x; \
  end
`else
// A bank netlist keeps each macro's RTL path as one escaped name, in which
// the way cannot be a macro argument.
`define LOSE_MACROS(b, w) \
  for (int address = 0; address < 256; address++) begin \
    if (w == 0) begin \
      dut.u_bank``b.\g_way[0].u_data.u_macro .memory[address] = 'x; \
      dut.u_bank``b.\g_way[0].u_check.u_macro .memory[address] = 'x; \
      if (address < 64) dut.u_bank``b.\g_way[0].u_tag.u_macro .memory[address] = 'x; \
    end \
    if (w == 1) begin \
      dut.u_bank``b.\g_way[1].u_data.u_macro .memory[address] = 'x; \
      dut.u_bank``b.\g_way[1].u_check.u_macro .memory[address] = 'x; \
      if (address < 64) dut.u_bank``b.\g_way[1].u_tag.u_macro .memory[address] = 'x; \
    end \
    if (w == 2) begin \
      dut.u_bank``b.\g_way[2].u_data.u_macro .memory[address] = 'x; \
      dut.u_bank``b.\g_way[2].u_check.u_macro .memory[address] = 'x; \
      if (address < 64) dut.u_bank``b.\g_way[2].u_tag.u_macro .memory[address] = 'x; \
    end \
    if (w == 3) begin \
      dut.u_bank``b.\g_way[3].u_data.u_macro .memory[address] = 'x; \
      dut.u_bank``b.\g_way[3].u_check.u_macro .memory[address] = 'x; \
      if (address < 64) dut.u_bank``b.\g_way[3].u_tag.u_macro .memory[address] = 'x; \
    end \
  end
`endif

module power_cycle_tb;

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
  // Top flops and outputs
  // ==========================================================================

  `include "top_flops.svh"

  wire [845:0] top_outputs = {
    sh0_req_ready, sh0_rsp_valid, sh0_rsp_write, sh0_rsp_id, sh0_rsp_data, sh0_rsp_err,
    sh1_req_ready, sh1_rsp_valid, sh1_rsp_write, sh1_rsp_id, sh1_rsp_data, sh1_rsp_err,
    tr0_req_ready, tr0_rsp_valid, tr0_rsp_write, tr0_rsp_id, tr0_rsp_data, tr0_rsp_err,
    tr1_req_ready, tr1_rsp_valid, tr1_rsp_write, tr1_rsp_id, tr1_rsp_data, tr1_rsp_err,
    hint_ready, m_axi_awvalid, m_axi_awid, m_axi_awaddr, m_axi_wvalid, m_axi_wdata, m_axi_wlast,
    m_axi_wuser, m_axi_bready, m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_rready,
    ring_out_valid, ring_out_resp, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data,
    pwr_off_ack, scan_out};
  localparam int TOP_OUTPUTS = 846;

  bit off_window = 1'b0;
  bit known_flop [TOP_FLOPS];
  bit known_output [TOP_OUTPUTS];
  int flops_known = 0;
  int outputs_known = 0;
  int flop_errors = 0;
  int output_errors = 0;
  int errors = 0;
  int off_edges = 0;

  // The known bits at pwr_off_ack must stay known until pwr_bank_good
  task automatic take_known();
    flops_known = 0;
    outputs_known = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      known_flop[index] = top_flops[index] !== 1'bx && top_flops[index] !== 1'bz;
      flops_known += known_flop[index];
    end
    for (int index = 0; index < TOP_OUTPUTS; index++) begin
      known_output[index] = top_outputs[index] !== 1'bx && top_outputs[index] !== 1'bz;
      outputs_known += known_output[index];
    end
  endtask

  always @(negedge clk) begin
    if (off_window) begin
      off_edges++;
      for (int index = 0; index < TOP_FLOPS; index++) begin
        if (known_flop[index] && (top_flops[index] === 1'bx || top_flops[index] === 1'bz)) begin
          flop_errors++;
          if (flop_errors <= 10) $display("POWER FAIL %t: flop %s unknown with the banks off", $realtime, top_flop_names[index]);
          known_flop[index] = 1'b0;
        end
      end
      for (int index = 0; index < TOP_OUTPUTS; index++) begin
        if (known_output[index] && (top_outputs[index] === 1'bx || top_outputs[index] === 1'bz)) begin
          output_errors++;
          if (output_errors <= 10) $display("POWER FAIL %t: top output bit %0d unknown with the banks off", $realtime, index);
          known_output[index] = 1'b0;
        end
      end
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
      $display("POWER FAIL port %0d: no response to %h", port, address);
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
      $display("POWER FAIL no ring response for %h", address);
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

  localparam int LINES = 8;

  function automatic logic [39:0] line_address(input int index);
    return {25'(32'h40 + index), 6'(index + 1), 3'(index), 2'(index), 4'd0};
  endfunction

  function automatic logic [127:0] line_data(input int index);
    return {32'hc0de_0000 + 32'(index), 32'h1234_5678 ^ 32'(index), ~32'(index), 32'(index) << 8};
  endfunction

  task automatic wait_until_ready(input string when);
    int waited;
    waited = 0;
    while (sh0_req_ready !== 1'b1 && waited < 5000) begin
      waited++;
      @(negedge clk);
    end
    if (sh0_req_ready !== 1'b1) begin
      errors++;
      $display("POWER FAIL the cache did not become ready %s", when);
    end
    $display("ready %0d cycles %s", waited, when);
  endtask

  task automatic read_back(input string when);
    for (int index = 0; index < LINES; index++) begin
      request(index % 4, 1'b0, line_address(index), '0);
      if (last_data[index % 4] !== line_data(index) || last_err[index % 4] !== 1'b0) begin
        errors++;
        $display("POWER FAIL %s: line %0d read %h, err %b", when, index, last_data[index % 4], last_err[index % 4]);
      end
    end
  endtask

  initial begin
    int waited;
    $timeformat(-9, 3, " ns", 0);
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
    wait_until_ready("after reset");

    // Dirty lines in every bank
    for (int index = 0; index < LINES; index++) begin
      request(index % 4, 1'b1, line_address(index), line_data(index));
    end
    read_back("before the power cycle");

    // Power-down: drain, write back, clamp, acknowledge
    @(negedge clk);
    pwr_off_req = 1'b1;
    waited = 0;
    while (pwr_off_ack !== 1'b1 && waited < 5000) begin
      waited++;
      @(negedge clk);
    end
    if (pwr_off_ack !== 1'b1) begin
      errors++;
      $display("POWER FAIL no pwr_off_ack");
    end
    $display("pwr_off_ack %0d cycles after pwr_off_req, %0d beats written back", waited, u_l2.written_beats);
    if (u_l2.written_beats != 4 * LINES) begin
      errors++;
      $display("POWER FAIL %0d beats written back, %0d expected", u_l2.written_beats, 4 * LINES);
    end

    // VDD_BANK off: every bank output unknown, every macro word lost
    take_known();
    $display("known at pwr_off_ack: %0d of %0d top flops, %0d of %0d output bits",
             flops_known, TOP_FLOPS, outputs_known, TOP_OUTPUTS);
    `FORCE_BANK(0)
    `FORCE_BANK(1)
    `FORCE_BANK(2)
    `FORCE_BANK(3)
    `FORCE_BANK(4)
    `FORCE_BANK(5)
    `FORCE_BANK(6)
    `FORCE_BANK(7)
    for (int way = 0; way < 4; way++) begin
      case (way)
        0: begin `LOSE_MACROS(0, 0) `LOSE_MACROS(1, 0) `LOSE_MACROS(2, 0) `LOSE_MACROS(3, 0)
                 `LOSE_MACROS(4, 0) `LOSE_MACROS(5, 0) `LOSE_MACROS(6, 0) `LOSE_MACROS(7, 0) end
        1: begin `LOSE_MACROS(0, 1) `LOSE_MACROS(1, 1) `LOSE_MACROS(2, 1) `LOSE_MACROS(3, 1)
                 `LOSE_MACROS(4, 1) `LOSE_MACROS(5, 1) `LOSE_MACROS(6, 1) `LOSE_MACROS(7, 1) end
        2: begin `LOSE_MACROS(0, 2) `LOSE_MACROS(1, 2) `LOSE_MACROS(2, 2) `LOSE_MACROS(3, 2)
                 `LOSE_MACROS(4, 2) `LOSE_MACROS(5, 2) `LOSE_MACROS(6, 2) `LOSE_MACROS(7, 2) end
        default: begin `LOSE_MACROS(0, 3) `LOSE_MACROS(1, 3) `LOSE_MACROS(2, 3) `LOSE_MACROS(3, 3)
                       `LOSE_MACROS(4, 3) `LOSE_MACROS(5, 3) `LOSE_MACROS(6, 3) `LOSE_MACROS(7, 3) end
      endcase
    end
    off_window = 1'b1;
    @(negedge clk);
    pwr_bank_good = 1'b0;
    repeat (300) @(negedge clk);

    // VDD_BANK on again; outputs are driven from pwr_bank_good on
    pwr_bank_good = 1'b1;
    off_window = 1'b0;
    `RELEASE_BANK(0)
    `RELEASE_BANK(1)
    `RELEASE_BANK(2)
    `RELEASE_BANK(3)
    `RELEASE_BANK(4)
    `RELEASE_BANK(5)
    `RELEASE_BANK(6)
    `RELEASE_BANK(7)
    $display("banks off for %0d clock edges", off_edges);
    repeat (20) @(negedge clk);
    pwr_off_req = 1'b0;
    wait_until_ready("after the power cycle");

    // Every line comes back from the L2
    read_back("after the power cycle");

    $display("%0d flops and %0d output bits went unknown with the banks off", flop_errors, output_errors);
    errors += flop_errors + output_errors;
    if (errors == 0) $display("POWER PASS");
    else $display("POWER FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #60000;
    $display("POWER FAIL watchdog");
    $finish;
  end

endmodule
