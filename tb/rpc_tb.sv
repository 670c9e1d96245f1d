// ===========================================================================
// rpc_tb.sv : self-checking top-level testbench of rpc_top
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb;

  import rpc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk;
  logic ring_clk;
  real  half_period;

  // Both clocks start from the run's settings. The ring clock starts at an odd phase,
  // so the two clocks never line up.
  task automatic start_clocks();
    clk = 0;
    ring_clk = 0;
    fork
      forever #(half_period) clk = ~clk;
      begin
        #3.217;
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none
  endtask

  always @(posedge clk)
    cycle = cycle + 1;

  always @(negedge clk) begin
    -> core_tick;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // The ring is judged once ring_rst_n has been seen at two edges.
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_rst_first_edge = ctl_ring_rst_n !== 1'b1 && !ring_rst_at_edge;
    ring_rst_at_edge = ctl_ring_rst_n !== 1'b1;
    ring_rst_edges = ring_rst_at_edge ? ring_rst_edges + 1 : 0;
    if (ring_rst_edges >= 2)
      ring_ever_reset = 1;
  end

  always @(negedge ring_clk)
    -> ring_tick;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         rst_n;
  logic         ring_rst_n;
  logic         pwr_off_req;
  logic         pwr_bank_good;
  logic         pwr_off_ack;
  logic [19:0]  scan_out;

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [3:0]   req_write;
  logic [39:0]  req_addr [4];
  logic [127:0] req_wdata [4];
  logic [5:0]   req_id [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_write;
  logic [5:0]   rsp_id [4];
  logic [127:0] rsp_data [4];
  logic [3:0]   rsp_err;

  logic         hint_valid;
  logic         hint_ready;
  logic [33:0]  hint_line;

  logic         awvalid;
  logic         awready;
  logic [4:0]   awid;
  logic [39:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [127:0] wdata;
  logic         wlast;
  logic         wuser;
  logic         bvalid;
  logic         bready;
  logic [4:0]   bid;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [4:0]   arid;
  logic [39:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [4:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         ruser;

  logic         ring_in_valid;
  logic         ring_in_resp;
  logic         ring_in_write;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_resp;
  logic         ring_out_write;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  assign rst_n = ctl_rst_n;
  assign ring_rst_n = ctl_ring_rst_n;
  assign pwr_off_req = ctl_pwr_off_req;
  assign pwr_bank_good = ctl_pwr_bank_good;

  rpc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out),

    .sh0_req_valid  (req_valid[0]),
    .sh0_req_ready  (req_ready[0]),
    .sh0_req_write  (req_write[0]),
    .sh0_req_addr   (req_addr[0]),
    .sh0_req_wdata  (req_wdata[0]),
    .sh0_req_id     (req_id[0]),
    .sh0_rsp_valid  (rsp_valid[0]),
    .sh0_rsp_write  (rsp_write[0]),
    .sh0_rsp_id     (rsp_id[0]),
    .sh0_rsp_data   (rsp_data[0]),
    .sh0_rsp_err    (rsp_err[0]),

    .sh1_req_valid  (req_valid[1]),
    .sh1_req_ready  (req_ready[1]),
    .sh1_req_write  (req_write[1]),
    .sh1_req_addr   (req_addr[1]),
    .sh1_req_wdata  (req_wdata[1]),
    .sh1_req_id     (req_id[1]),
    .sh1_rsp_valid  (rsp_valid[1]),
    .sh1_rsp_write  (rsp_write[1]),
    .sh1_rsp_id     (rsp_id[1]),
    .sh1_rsp_data   (rsp_data[1]),
    .sh1_rsp_err    (rsp_err[1]),

    .tr0_req_valid  (req_valid[2]),
    .tr0_req_ready  (req_ready[2]),
    .tr0_req_write  (req_write[2]),
    .tr0_req_addr   (req_addr[2]),
    .tr0_req_wdata  (req_wdata[2]),
    .tr0_req_id     (req_id[2]),
    .tr0_rsp_valid  (rsp_valid[2]),
    .tr0_rsp_write  (rsp_write[2]),
    .tr0_rsp_id     (rsp_id[2]),
    .tr0_rsp_data   (rsp_data[2]),
    .tr0_rsp_err    (rsp_err[2]),

    .tr1_req_valid  (req_valid[3]),
    .tr1_req_ready  (req_ready[3]),
    .tr1_req_write  (req_write[3]),
    .tr1_req_addr   (req_addr[3]),
    .tr1_req_wdata  (req_wdata[3]),
    .tr1_req_id     (req_id[3]),
    .tr1_rsp_valid  (rsp_valid[3]),
    .tr1_rsp_write  (rsp_write[3]),
    .tr1_rsp_id     (rsp_id[3]),
    .tr1_rsp_data   (rsp_data[3]),
    .tr1_rsp_err    (rsp_err[3]),

    .hint_valid     (hint_valid),
    .hint_ready     (hint_ready),
    .hint_line      (hint_line),

    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_wdata    (wdata),
    .m_axi_wlast    (wlast),
    .m_axi_wuser    (wuser),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_ruser    (ruser),

    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),

    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .pwr_bank_good  (pwr_bank_good)
  );

  // ---------------------------------------------------------------------------
  // Bench components
  // ---------------------------------------------------------------------------

  rpc_tb_port #(.PORT(0)) u_port0 (.clk(clk), .req_valid(req_valid[0]), .req_write(req_write[0]), .req_addr(req_addr[0]), .req_wdata(req_wdata[0]), .req_id(req_id[0]));
  rpc_tb_port #(.PORT(1)) u_port1 (.clk(clk), .req_valid(req_valid[1]), .req_write(req_write[1]), .req_addr(req_addr[1]), .req_wdata(req_wdata[1]), .req_id(req_id[1]));
  rpc_tb_port #(.PORT(2)) u_port2 (.clk(clk), .req_valid(req_valid[2]), .req_write(req_write[2]), .req_addr(req_addr[2]), .req_wdata(req_wdata[2]), .req_id(req_id[2]));
  rpc_tb_port #(.PORT(3)) u_port3 (.clk(clk), .req_valid(req_valid[3]), .req_write(req_write[3]), .req_addr(req_addr[3]), .req_wdata(req_wdata[3]), .req_id(req_id[3]));

  rpc_tb_hint u_hint (
    .clk        (clk),
    .hint_ready (hint_ready),
    .hint_valid (hint_valid),
    .hint_line  (hint_line)
  );

  rpc_tb_l2 u_l2 (
    .clk     (clk),
    .awvalid (awvalid),
    .awready (awready),
    .awid    (awid),
    .awaddr  (awaddr),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .wlast   (wlast),
    .wuser   (wuser),
    .bvalid  (bvalid),
    .bready  (bready),
    .bid     (bid),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .arid    (arid),
    .araddr  (araddr),
    .rvalid  (rvalid),
    .rready  (rready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .ruser   (ruser)
  );

  rpc_tb_ring u_ring (
    .ring_clk  (ring_clk),
    .in_valid  (ring_in_valid),
    .in_resp   (ring_in_resp),
    .in_write  (ring_in_write),
    .in_hop    (ring_in_hop),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_resp  (ring_out_resp),
    .out_write (ring_out_write),
    .out_hop   (ring_out_hop),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data)
  );

  rpc_tb_scoreboard u_scoreboard (
    .clk         (clk),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_id      (req_id),
    .rsp_valid   (rsp_valid),
    .rsp_write   (rsp_write),
    .rsp_id      (rsp_id),
    .rsp_data    (rsp_data),
    .rsp_err     (rsp_err),
    .arvalid     (arvalid),
    .arready     (arready),
    .arid        (arid),
    .araddr      (araddr),
    .rvalid      (rvalid),
    .rready      (rready),
    .rid         (rid),
    .rlast       (rlast),
    .awvalid     (awvalid),
    .awready     (awready),
    .awaddr      (awaddr),
    .wvalid      (wvalid),
    .wready      (wready),
    .wdata       (wdata),
    .wuser       (wuser),
    .pwr_off_ack (pwr_off_ack)
  );

  rpc_tb_test_traffic u_test_traffic ();
  rpc_tb_test_order   u_test_order ();
  rpc_tb_test_errors  u_test_errors ();
  rpc_tb_test_power   u_test_power ();
  rpc_tb_test_reset   u_test_reset ();
  rpc_tb_test_queues  u_test_queues ();

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic void settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    random_seed(seed);
    tag_base = 25'(urand());
    tag_count = 0;
    trace_axi = $test$plusargs("trace_axi");
    trace_ports = $test$plusargs("trace_ports");
    errors = 0;
    error_limit = 20;
    start_flag = 0;
    test_done = 0;
    final_flush = 1;
    watchdog_cycles = 200000;
    cycle = 0;
    ring_cycle = 0;
    // a random start begins with both resets released
    ctl_rst_n = test_name == "reset_both" ? 1'b1 : 1'b0;
    ctl_ring_rst_n = test_name == "reset_both" ? 1'b1 : 1'b0;
    ctl_pwr_off_req = 0;
    ctl_pwr_bank_good = 1;
    core_ever_reset = 0;
    ring_ever_reset = 0;
    core_rst_edge = 0;
    core_rel_edge = 0;
    ring_rst_edge = 0;
    ring_rel_edge = 0;
    ring_rst_at_edge = 0;
    ring_rst_first_edge = 0;
    ring_rst_edges = 0;
    ready_forbid_from = 0;
    ready_allow_from = 64'h7FFF_FFFF_FFFF_FFFF;
    ready_now = 0;
    ack_now = 0;
    req_seq = 0;
    outstanding = 0;
    for (int p = 0; p < 4; p++) begin
      presented[p] = null;
      gen_random[p] = 0;
      for (int id = 0; id < 64; id++) begin
        out_tab[p][id] = null;
        id_used[p][id] = 0;
      end
    end
    for (int b = 0; b < 8; b++)
      inject_next[b] = 0;
    gen_write_pct = 35;
    gen_idle_pct = 20;
    gen_bank_lock = -1;
    hint_random = 0;
    hint_pct = 3;
    hints_accepted = 0;
    hint_last_edge = 0;
    hint_full_seen = 0;
    ring_seq = 0;
    ring_background = 1;
    l2_reads_open = 0;
    l2_writes_open = 0;
    axi_quiet_check = 0;
    l2_ar_stall_pct = 20;
    l2_aw_stall_pct = 20;
    l2_w_stall_pct = 20;
    l2_r_gap_pct = 15;
    l2_r_min = 6;
    l2_r_max = 40;
    l2_b_min = 3;
    l2_b_max = 30;
    total_reads = 0;
    total_writes = 0;
    total_certain = 0;
    total_max_hit_latency = 0;
    total_ar = 0;
    total_aw = 0;
    total_r_beats = 0;
    total_w_beats = 0;
    total_hints = 0;
    total_walks = 0;
    window_reads = 0;
    window_first = 0;
    window_last = 0;
  endfunction

  function automatic bit known_test(string name);
    string names[$] = '{"workload", "random", "order", "errors", "power", "bist", "reset_core", "reset_ring", "reset_both", "queues", "hints"};
    foreach (names[i])
      if (names[i] == name)
        return 1;
    return 0;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    settings();
    // half periods are whole picoseconds
    half_period = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_period_ns = 2.0 * half_period;
    start_clocks();
    note($sformatf("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns));
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    start_flag = 1;
    while (!test_done)
      @(core_tick);

    // every dirty value must reach the L2 at power-down
    for (int p = 0; p < 4; p++)
      gen_random[p] = 0;
    hint_random = 0;
    drain();
    if (final_flush)
      power_down(1);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE requests %0d", total_reads + total_writes);
    $display("FIGURE certain_hits %0d", total_certain);
    $display("FIGURE max_hit_latency %0d", total_max_hit_latency);
    $display("FIGURE l2_reads %0d", total_ar);
    $display("FIGURE l2_writes %0d", total_aw);
    finish_run();
  end

endmodule
