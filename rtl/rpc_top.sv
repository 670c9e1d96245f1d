// ===========================================================================
// rpc_top.sv : ray payload cache top, shared logic and eight banks
// ===========================================================================

module rpc_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,

    input  logic         sh0_req_valid,
    output logic         sh0_req_ready,
    input  logic         sh0_req_write,
    input  logic [39:0]  sh0_req_addr,
    input  logic [127:0] sh0_req_wdata,
    input  logic [5:0]   sh0_req_id,
    output logic         sh0_rsp_valid,
    output logic         sh0_rsp_write,
    output logic [5:0]   sh0_rsp_id,
    output logic [127:0] sh0_rsp_data,
    output logic         sh0_rsp_err,

    input  logic         sh1_req_valid,
    output logic         sh1_req_ready,
    input  logic         sh1_req_write,
    input  logic [39:0]  sh1_req_addr,
    input  logic [127:0] sh1_req_wdata,
    input  logic [5:0]   sh1_req_id,
    output logic         sh1_rsp_valid,
    output logic         sh1_rsp_write,
    output logic [5:0]   sh1_rsp_id,
    output logic [127:0] sh1_rsp_data,
    output logic         sh1_rsp_err,

    input  logic         tr0_req_valid,
    output logic         tr0_req_ready,
    input  logic         tr0_req_write,
    input  logic [39:0]  tr0_req_addr,
    input  logic [127:0] tr0_req_wdata,
    input  logic [5:0]   tr0_req_id,
    output logic         tr0_rsp_valid,
    output logic         tr0_rsp_write,
    output logic [5:0]   tr0_rsp_id,
    output logic [127:0] tr0_rsp_data,
    output logic         tr0_rsp_err,

    input  logic         tr1_req_valid,
    output logic         tr1_req_ready,
    input  logic         tr1_req_write,
    input  logic [39:0]  tr1_req_addr,
    input  logic [127:0] tr1_req_wdata,
    input  logic [5:0]   tr1_req_id,
    output logic         tr1_rsp_valid,
    output logic         tr1_rsp_write,
    output logic [5:0]   tr1_rsp_id,
    output logic [127:0] tr1_rsp_data,
    output logic         tr1_rsp_err,

    input  logic         hint_valid,
    output logic         hint_ready,
    input  logic [33:0]  hint_line,

    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,
    output logic [4:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,
    output logic [127:0] m_axi_wdata,
    output logic         m_axi_wlast,
    output logic         m_axi_wuser,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,
    input  logic [4:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    output logic [4:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    input  logic [4:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_ruser,

    input  logic         ring_in_valid,
    input  logic         ring_in_resp,
    input  logic         ring_in_write,
    input  logic [3:0]   ring_in_hop,
    input  logic [7:0]   ring_in_addr,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_resp,
    output logic         ring_out_write,
    output logic [3:0]   ring_out_hop,
    output logic [7:0]   ring_out_addr,
    output logic [31:0]  ring_out_data,

    input  logic         pwr_off_req,
    output logic         pwr_off_ack,
    input  logic         pwr_bank_good
);

    // =======================================================================
    // Resets
    // =======================================================================

    logic core_rst_n;
    logic ring_reset_n;

    rpc_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    rpc_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_reset_n)
    );

    // =======================================================================
    // Bank signals
    // =======================================================================

    // Bank outputs before the clamps
    logic [7:0]        rsp_valid_raw;
    logic [7:0][1:0]   rsp_port_raw;
    logic [7:0]        rsp_write_raw;
    logic [7:0][5:0]   rsp_id_raw;
    logic [7:0][127:0] rsp_data_raw;
    logic [7:0]        rsp_err_raw;
    logic [7:0]        slot_req_raw;
    logic [7:0]        slot_replay_raw;
    logic [7:0][1:0]   slot_port_raw;
    logic [7:0]        slot_stop_raw;
    logic [7:0]        miss_valid_raw;
    logic [7:0][24:0]  miss_tag_raw;
    logic [7:0][5:0]   miss_set_raw;
    logic [7:0][1:0]   miss_stage_raw;
    logic [7:0]        wb_valid_raw;
    logic [7:0][24:0]  wb_tag_raw;
    logic [7:0][5:0]   wb_set_raw;
    logic [7:0][1:0]   wb_stage_raw;
    logic [7:0]        wb_data_valid_raw;
    logic [7:0][127:0] wb_data_raw;
    logic [7:0]        wb_poison_raw;
    logic [7:0]        wb_last_raw;
    logic [7:0]        sts_hint_ready_raw;
    logic [7:0]        sts_walk_done_raw;
    logic [7:0]        sts_flush_done_raw;
    logic [7:0]        sts_bist_done_raw;
    logic [7:0][11:0]  sts_bist_fail_raw;
    logic [7:0]        sts_idle_raw;
    logic [7:0]        sts_inject_done_raw;
    logic [7:0][2:0]   sts_corr_raw;
    logic [7:0]        sts_err_valid_raw;
    logic [7:0]        sts_err_poison_raw;
    logic [7:0][24:0]  sts_err_tag_raw;
    logic [7:0][5:0]   sts_err_set_raw;
    logic [7:0][1:0]   sts_err_beat_raw;
    logic [7:0]        sts_tag_err_raw;
    logic [7:0][1:0]   bank_scan_out_raw;

    // Bank outputs after the clamps
    logic [7:0]        rsp_valid;
    logic [7:0][1:0]   rsp_port;
    logic [7:0]        rsp_write;
    logic [7:0][5:0]   rsp_id;
    logic [7:0][127:0] rsp_data;
    logic [7:0]        rsp_err;
    logic [7:0]        slot_req;
    logic [7:0]        slot_replay;
    logic [7:0][1:0]   slot_port;
    logic [7:0]        slot_stop;
    logic [7:0]        miss_valid;
    logic [7:0][24:0]  miss_tag;
    logic [7:0][5:0]   miss_set;
    logic [7:0][1:0]   miss_stage;
    logic [7:0]        wb_valid;
    logic [7:0][24:0]  wb_tag;
    logic [7:0][5:0]   wb_set;
    logic [7:0][1:0]   wb_stage;
    logic [7:0]        wb_data_valid;
    logic [7:0][127:0] wb_data;
    logic [7:0]        wb_poison;
    logic [7:0]        wb_last;
    logic [7:0]        sts_hint_ready;
    logic [7:0]        sts_walk_done;
    logic [7:0]        sts_flush_done;
    logic [7:0]        sts_bist_done;
    logic [7:0][11:0]  sts_bist_fail;
    logic [7:0]        sts_idle;
    logic [7:0]        sts_inject_done;
    logic [7:0][2:0]   sts_corr;
    logic [7:0]        sts_err_valid;
    logic [7:0]        sts_err_poison;
    logic [7:0][24:0]  sts_err_tag;
    logic [7:0][5:0]   sts_err_set;
    logic [7:0][1:0]   sts_err_beat;
    logic [7:0]        sts_tag_err;
    logic [7:0][1:0]   bank_scan_out;

    // Bank inputs
    logic [7:0]        bank_clk;
    logic [7:0]        req_valid;
    logic [7:0][1:0]   req_port;
    logic [7:0][167:0] req_word;
    logic [7:0][3:0]   select;
    logic [7:0]        slot_grant;
    logic [7:0]        slot_grant_replay;
    logic [7:0][1:0]   slot_grant_port;
    logic [7:0]        miss_ready;
    logic [7:0]        fill_valid;
    logic [1:0]        fill_stage;
    logic [127:0]      fill_data;
    logic              fill_poison;
    logic              fill_last;
    logic [7:0]        wb_ready;
    logic [7:0]        wb_data_ready;
    logic [7:0]        wb_done;
    logic [1:0]        wb_done_stage;
    logic [7:0]        ctl_walk;
    logic [7:0]        ctl_flush;
    logic [7:0]        ctl_bist;
    logic [7:0]        ctl_hint_valid;
    logic [24:0]       ctl_hint_tag;
    logic [5:0]        ctl_hint_set;
    logic [7:0]        ctl_inject_arm;
    logic [2:0]        ctl_inject_kind;
    logic [4:0]        ctl_inject_bit;

    // Sequencer outputs used across the top
    logic              bank_clamp;
    logic              bank_clock_enable;
    logic              bank_rst_n;
    logic              cache_ready;

    // =======================================================================
    // Clamps and clock gates at each bank
    // =======================================================================

    for (genvar b = 0; b < 8; b++) begin : g_bank_edge
        rpc_clamp #(
            .WIDTH (400)
        ) u_clamp (
            .clamp     (bank_clamp),
            .test_mode (test_mode),
            .d         ({rsp_valid_raw[b], rsp_port_raw[b], rsp_write_raw[b], rsp_id_raw[b], rsp_data_raw[b], rsp_err_raw[b],
                         slot_req_raw[b], slot_replay_raw[b], slot_port_raw[b], slot_stop_raw[b],
                         miss_valid_raw[b], miss_tag_raw[b], miss_set_raw[b], miss_stage_raw[b],
                         wb_valid_raw[b], wb_tag_raw[b], wb_set_raw[b], wb_stage_raw[b],
                         wb_data_valid_raw[b], wb_data_raw[b], wb_poison_raw[b], wb_last_raw[b],
                         sts_hint_ready_raw[b], sts_walk_done_raw[b], sts_flush_done_raw[b], sts_bist_done_raw[b],
                         sts_bist_fail_raw[b], sts_idle_raw[b], sts_inject_done_raw[b], sts_corr_raw[b],
                         sts_err_valid_raw[b], sts_err_poison_raw[b], sts_err_tag_raw[b], sts_err_set_raw[b], sts_err_beat_raw[b],
                         sts_tag_err_raw[b]}),
            .q         ({rsp_valid[b], rsp_port[b], rsp_write[b], rsp_id[b], rsp_data[b], rsp_err[b],
                         slot_req[b], slot_replay[b], slot_port[b], slot_stop[b],
                         miss_valid[b], miss_tag[b], miss_set[b], miss_stage[b],
                         wb_valid[b], wb_tag[b], wb_set[b], wb_stage[b],
                         wb_data_valid[b], wb_data[b], wb_poison[b], wb_last[b],
                         sts_hint_ready[b], sts_walk_done[b], sts_flush_done[b], sts_bist_done[b],
                         sts_bist_fail[b], sts_idle[b], sts_inject_done[b], sts_corr[b],
                         sts_err_valid[b], sts_err_poison[b], sts_err_tag[b], sts_err_set[b], sts_err_beat[b],
                         sts_tag_err[b]})
        );

        // Scan outputs pass only in test mode
        rpc_clamp #(
            .WIDTH (2)
        ) u_scan_clamp (
            .clamp     (1'b1),
            .test_mode (test_mode),
            .d         (bank_scan_out_raw[b]),
            .q         (bank_scan_out[b])
        );

        rpc_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_clock_enable),
            .test_enable (scan_en),
            .gated_clk   (bank_clk[b])
        );
    end

    // Chains 16 to 19 are stitched through the top's own flops by the flow
    assign scan_out = {4'd0, bank_scan_out};

    // =======================================================================
    // Request ports
    // =======================================================================

    logic [3:0]             open;
    logic [3:0]             lost;
    logic [3:0]             candidate;
    logic [3:0][7:0]        want;
    logic [3:0]             held;
    logic [3:0][167:0]      port_bus;
    logic [4:0][3:0][136:0] column_bus;
    logic                   starved;
    logic                   stop;

    assign stop = |slot_stop | starved;
    assign open = {4{cache_ready & ~stop}};

    rpc_port u_port0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .req_valid      (sh0_req_valid),
        .req_ready      (sh0_req_ready),
        .req_write      (sh0_req_write),
        .req_addr       (sh0_req_addr),
        .req_wdata      (sh0_req_wdata),
        .req_id         (sh0_req_id),
        .open           (open[0]),
        .lost           (lost[0]),
        .candidate      (candidate[0]),
        .want           (want[0]),
        .held           (held[0]),
        .bus            (port_bus[0]),
        .response       (column_bus[0][0]),
        .rsp_valid      (sh0_rsp_valid),
        .rsp_write      (sh0_rsp_write),
        .rsp_id         (sh0_rsp_id),
        .rsp_data       (sh0_rsp_data),
        .rsp_err        (sh0_rsp_err)
    );

    rpc_port u_port1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .req_valid      (sh1_req_valid),
        .req_ready      (sh1_req_ready),
        .req_write      (sh1_req_write),
        .req_addr       (sh1_req_addr),
        .req_wdata      (sh1_req_wdata),
        .req_id         (sh1_req_id),
        .open           (open[1]),
        .lost           (lost[1]),
        .candidate      (candidate[1]),
        .want           (want[1]),
        .held           (held[1]),
        .bus            (port_bus[1]),
        .response       (column_bus[0][1]),
        .rsp_valid      (sh1_rsp_valid),
        .rsp_write      (sh1_rsp_write),
        .rsp_id         (sh1_rsp_id),
        .rsp_data       (sh1_rsp_data),
        .rsp_err        (sh1_rsp_err)
    );

    rpc_port u_port2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .req_valid      (tr0_req_valid),
        .req_ready      (tr0_req_ready),
        .req_write      (tr0_req_write),
        .req_addr       (tr0_req_addr),
        .req_wdata      (tr0_req_wdata),
        .req_id         (tr0_req_id),
        .open           (open[2]),
        .lost           (lost[2]),
        .candidate      (candidate[2]),
        .want           (want[2]),
        .held           (held[2]),
        .bus            (port_bus[2]),
        .response       (column_bus[0][2]),
        .rsp_valid      (tr0_rsp_valid),
        .rsp_write      (tr0_rsp_write),
        .rsp_id         (tr0_rsp_id),
        .rsp_data       (tr0_rsp_data),
        .rsp_err        (tr0_rsp_err)
    );

    rpc_port u_port3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .req_valid      (tr1_req_valid),
        .req_ready      (tr1_req_ready),
        .req_write      (tr1_req_write),
        .req_addr       (tr1_req_addr),
        .req_wdata      (tr1_req_wdata),
        .req_id         (tr1_req_id),
        .open           (open[3]),
        .lost           (lost[3]),
        .candidate      (candidate[3]),
        .want           (want[3]),
        .held           (held[3]),
        .bus            (port_bus[3]),
        .response       (column_bus[0][3]),
        .rsp_valid      (tr1_rsp_valid),
        .rsp_write      (tr1_rsp_write),
        .rsp_id         (tr1_rsp_id),
        .rsp_data       (tr1_rsp_data),
        .rsp_err        (tr1_rsp_err)
    );

    // =======================================================================
    // West arbiter and spine
    // =======================================================================

    rpc_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .candidate         (candidate),
        .want              (want),
        .lost              (lost),
        .slot_req          (slot_req),
        .slot_replay       (slot_replay),
        .slot_port         (slot_port),
        .select            (select),
        .slot_grant        (slot_grant),
        .slot_grant_replay (slot_grant_replay),
        .slot_grant_port   (slot_grant_port),
        .starved           (starved)
    );

    // Column c holds bank c in the lower row and bank c+4 in the upper row
    assign column_bus[4] = '0;

    for (genvar c = 0; c < 4; c++) begin : g_column
        rpc_spine_column u_column (
            .bus       (port_bus),
            .select    ({select[c+4], select[c]}),
            .req_valid ({req_valid[c+4], req_valid[c]}),
            .req_port  ({req_port[c+4], req_port[c]}),
            .req_word  ({req_word[c+4], req_word[c]}),
            .rsp_valid ({rsp_valid[c+4], rsp_valid[c]}),
            .rsp_port  ({rsp_port[c+4], rsp_port[c]}),
            .rsp_word  ({{rsp_write[c+4], rsp_id[c+4], rsp_data[c+4], rsp_err[c+4]},
                         {rsp_write[c], rsp_id[c], rsp_data[c], rsp_err[c]}}),
            .east      (column_bus[c+1]),
            .west      (column_bus[c])
        );
    end

    // =======================================================================
    // Hint queue
    // =======================================================================

    logic hint_discard;

    rpc_hint_queue u_hint_queue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .hint_valid     (hint_valid),
        .hint_ready     (hint_ready),
        .hint_line      (hint_line),
        .dispatch_open  (cache_ready),
        .discard        (hint_discard),
        .ctl_hint_valid (ctl_hint_valid),
        .ctl_hint_tag   (ctl_hint_tag),
        .ctl_hint_set   (ctl_hint_set),
        .sts_hint_ready (sts_hint_ready)
    );

    // =======================================================================
    // AXI4 master
    // =======================================================================

    logic axi_read_error;
    logic axi_write_error;

    rpc_axi_master u_axi_master (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rst_pin_n     (rst_n),
        .test_mode     (test_mode),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_tag      (miss_tag),
        .miss_set      (miss_set),
        .miss_stage    (miss_stage),
        .fill_valid    (fill_valid),
        .fill_stage    (fill_stage),
        .fill_data     (fill_data),
        .fill_poison   (fill_poison),
        .fill_last     (fill_last),
        .wb_valid      (wb_valid),
        .wb_ready      (wb_ready),
        .wb_tag        (wb_tag),
        .wb_set        (wb_set),
        .wb_stage      (wb_stage),
        .wb_data_valid (wb_data_valid),
        .wb_data_ready (wb_data_ready),
        .wb_data       (wb_data),
        .wb_poison     (wb_poison),
        .wb_last       (wb_last),
        .wb_done       (wb_done),
        .wb_done_stage (wb_done_stage),
        .read_error    (axi_read_error),
        .write_error   (axi_write_error),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awid    (m_axi_awid),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wuser   (m_axi_wuser),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bid     (m_axi_bid),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_ruser   (m_axi_ruser)
    );

    // =======================================================================
    // Power sequencer
    // =======================================================================

    logic [2:0]  power_state;
    logic        bist_ready;
    logic        bist_start;
    logic [2:0]  bist_start_bank;
    logic        bist_active;
    logic [2:0]  bist_bank;
    logic        result_valid;
    logic [11:0] result_fail;
    logic        ports_quiet;

    assign ports_quiet = ~|held & ~|select;

    rpc_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pwr_off_req     (pwr_off_req),
        .pwr_bank_good   (pwr_bank_good),
        .pwr_off_ack     (pwr_off_ack),
        .bist_start      (bist_start),
        .bist_start_bank (bist_start_bank),
        .ports_quiet     (ports_quiet),
        .sts_idle        (sts_idle),
        .sts_walk_done   (sts_walk_done),
        .sts_flush_done  (sts_flush_done),
        .sts_bist_done   (sts_bist_done),
        .sts_bist_fail   (sts_bist_fail),
        .state           (power_state),
        .ready           (cache_ready),
        .bist_ready      (bist_ready),
        .hint_discard    (hint_discard),
        .clamp           (bank_clamp),
        .clock_enable    (bank_clock_enable),
        .bank_rst_n      (bank_rst_n),
        .ctl_walk        (ctl_walk),
        .ctl_flush       (ctl_flush),
        .ctl_bist        (ctl_bist),
        .bist_active     (bist_active),
        .bist_bank       (bist_bank),
        .result_valid    (result_valid),
        .result_fail     (result_fail)
    );

    // =======================================================================
    // Register ring and its crossing
    // =======================================================================

    logic        request_toggle;
    logic [15:0] command;
    logic        acknowledge_toggle;
    logic [91:0] snapshot;
    logic        access;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic [31:0] read_data;

    rpc_core_link u_core_link (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .request_toggle     (request_toggle),
        .command            (command),
        .acknowledge_toggle (acknowledge_toggle),
        .snapshot           (snapshot),
        .state              (power_state),
        .off_ack            (pwr_off_ack),
        .bist_ready         (bist_ready),
        .bist_active        (bist_active),
        .bist_bank          (bist_bank),
        .result_valid       (result_valid),
        .result_fail        (result_fail),
        .bist_start         (bist_start),
        .bist_start_bank    (bist_start_bank),
        .err_valid          (sts_err_valid),
        .err_poison         (sts_err_poison),
        .err_tag            (sts_err_tag),
        .err_set            (sts_err_set),
        .err_beat           (sts_err_beat),
        .corr               (sts_corr),
        .tag_err            (sts_tag_err),
        .inject_done        (sts_inject_done),
        .inject_arm         (ctl_inject_arm),
        .inject_kind        (ctl_inject_kind),
        .inject_bit         (ctl_inject_bit),
        .axi_read_error     (axi_read_error),
        .axi_write_error    (axi_write_error)
    );

    rpc_ring_regs u_ring_regs (
        .clk                (ring_clk),
        .rst_n              (ring_reset_n),
        .acknowledge_toggle (acknowledge_toggle),
        .snapshot           (snapshot),
        .request_toggle     (request_toggle),
        .command            (command),
        .access             (access),
        .access_write       (access_write),
        .access_addr        (access_addr),
        .access_wdata       (access_wdata),
        .read_data          (read_data)
    );

    rpc_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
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
        .access         (access),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .read_data      (read_data)
    );

    // =======================================================================
    // Banks
    // =======================================================================

    rpc_bank u_bank0 (
        .clk               (bank_clk[0]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[1:0]),
        .scan_out          (bank_scan_out_raw[0]),
        .req_valid         (req_valid[0]),
        .req_write         (req_word[0][167]),
        .req_port          (req_port[0]),
        .req_id            (req_word[0][133:128]),
        .req_tag           (req_word[0][166:142]),
        .req_set           (req_word[0][141:136]),
        .req_beat          (req_word[0][135:134]),
        .req_wdata         (req_word[0][127:0]),
        .slot_grant        (slot_grant[0]),
        .slot_grant_replay (slot_grant_replay[0]),
        .slot_grant_port   (slot_grant_port[0]),
        .rsp_valid         (rsp_valid_raw[0]),
        .rsp_port          (rsp_port_raw[0]),
        .rsp_write         (rsp_write_raw[0]),
        .rsp_id            (rsp_id_raw[0]),
        .rsp_data          (rsp_data_raw[0]),
        .rsp_err           (rsp_err_raw[0]),
        .slot_req          (slot_req_raw[0]),
        .slot_replay       (slot_replay_raw[0]),
        .slot_port         (slot_port_raw[0]),
        .slot_stop         (slot_stop_raw[0]),
        .miss_valid        (miss_valid_raw[0]),
        .miss_ready        (miss_ready[0]),
        .miss_tag          (miss_tag_raw[0]),
        .miss_set          (miss_set_raw[0]),
        .miss_stage        (miss_stage_raw[0]),
        .fill_valid        (fill_valid[0]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[0]),
        .wb_ready          (wb_ready[0]),
        .wb_tag            (wb_tag_raw[0]),
        .wb_set            (wb_set_raw[0]),
        .wb_stage          (wb_stage_raw[0]),
        .wb_data_valid     (wb_data_valid_raw[0]),
        .wb_data_ready     (wb_data_ready[0]),
        .wb_data           (wb_data_raw[0]),
        .wb_poison         (wb_poison_raw[0]),
        .wb_last           (wb_last_raw[0]),
        .wb_done           (wb_done[0]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[0]),
        .ctl_flush         (ctl_flush[0]),
        .ctl_bist          (ctl_bist[0]),
        .ctl_hint_valid    (ctl_hint_valid[0]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[0]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[0]),
        .sts_walk_done     (sts_walk_done_raw[0]),
        .sts_flush_done    (sts_flush_done_raw[0]),
        .sts_bist_done     (sts_bist_done_raw[0]),
        .sts_bist_fail     (sts_bist_fail_raw[0]),
        .sts_idle          (sts_idle_raw[0]),
        .sts_inject_done   (sts_inject_done_raw[0]),
        .sts_corr          (sts_corr_raw[0]),
        .sts_err_valid     (sts_err_valid_raw[0]),
        .sts_err_poison    (sts_err_poison_raw[0]),
        .sts_err_tag       (sts_err_tag_raw[0]),
        .sts_err_set       (sts_err_set_raw[0]),
        .sts_err_beat      (sts_err_beat_raw[0]),
        .sts_tag_err       (sts_tag_err_raw[0])
    );

    rpc_bank u_bank1 (
        .clk               (bank_clk[1]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:2]),
        .scan_out          (bank_scan_out_raw[1]),
        .req_valid         (req_valid[1]),
        .req_write         (req_word[1][167]),
        .req_port          (req_port[1]),
        .req_id            (req_word[1][133:128]),
        .req_tag           (req_word[1][166:142]),
        .req_set           (req_word[1][141:136]),
        .req_beat          (req_word[1][135:134]),
        .req_wdata         (req_word[1][127:0]),
        .slot_grant        (slot_grant[1]),
        .slot_grant_replay (slot_grant_replay[1]),
        .slot_grant_port   (slot_grant_port[1]),
        .rsp_valid         (rsp_valid_raw[1]),
        .rsp_port          (rsp_port_raw[1]),
        .rsp_write         (rsp_write_raw[1]),
        .rsp_id            (rsp_id_raw[1]),
        .rsp_data          (rsp_data_raw[1]),
        .rsp_err           (rsp_err_raw[1]),
        .slot_req          (slot_req_raw[1]),
        .slot_replay       (slot_replay_raw[1]),
        .slot_port         (slot_port_raw[1]),
        .slot_stop         (slot_stop_raw[1]),
        .miss_valid        (miss_valid_raw[1]),
        .miss_ready        (miss_ready[1]),
        .miss_tag          (miss_tag_raw[1]),
        .miss_set          (miss_set_raw[1]),
        .miss_stage        (miss_stage_raw[1]),
        .fill_valid        (fill_valid[1]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[1]),
        .wb_ready          (wb_ready[1]),
        .wb_tag            (wb_tag_raw[1]),
        .wb_set            (wb_set_raw[1]),
        .wb_stage          (wb_stage_raw[1]),
        .wb_data_valid     (wb_data_valid_raw[1]),
        .wb_data_ready     (wb_data_ready[1]),
        .wb_data           (wb_data_raw[1]),
        .wb_poison         (wb_poison_raw[1]),
        .wb_last           (wb_last_raw[1]),
        .wb_done           (wb_done[1]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[1]),
        .ctl_flush         (ctl_flush[1]),
        .ctl_bist          (ctl_bist[1]),
        .ctl_hint_valid    (ctl_hint_valid[1]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[1]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[1]),
        .sts_walk_done     (sts_walk_done_raw[1]),
        .sts_flush_done    (sts_flush_done_raw[1]),
        .sts_bist_done     (sts_bist_done_raw[1]),
        .sts_bist_fail     (sts_bist_fail_raw[1]),
        .sts_idle          (sts_idle_raw[1]),
        .sts_inject_done   (sts_inject_done_raw[1]),
        .sts_corr          (sts_corr_raw[1]),
        .sts_err_valid     (sts_err_valid_raw[1]),
        .sts_err_poison    (sts_err_poison_raw[1]),
        .sts_err_tag       (sts_err_tag_raw[1]),
        .sts_err_set       (sts_err_set_raw[1]),
        .sts_err_beat      (sts_err_beat_raw[1]),
        .sts_tag_err       (sts_tag_err_raw[1])
    );

    rpc_bank u_bank2 (
        .clk               (bank_clk[2]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:4]),
        .scan_out          (bank_scan_out_raw[2]),
        .req_valid         (req_valid[2]),
        .req_write         (req_word[2][167]),
        .req_port          (req_port[2]),
        .req_id            (req_word[2][133:128]),
        .req_tag           (req_word[2][166:142]),
        .req_set           (req_word[2][141:136]),
        .req_beat          (req_word[2][135:134]),
        .req_wdata         (req_word[2][127:0]),
        .slot_grant        (slot_grant[2]),
        .slot_grant_replay (slot_grant_replay[2]),
        .slot_grant_port   (slot_grant_port[2]),
        .rsp_valid         (rsp_valid_raw[2]),
        .rsp_port          (rsp_port_raw[2]),
        .rsp_write         (rsp_write_raw[2]),
        .rsp_id            (rsp_id_raw[2]),
        .rsp_data          (rsp_data_raw[2]),
        .rsp_err           (rsp_err_raw[2]),
        .slot_req          (slot_req_raw[2]),
        .slot_replay       (slot_replay_raw[2]),
        .slot_port         (slot_port_raw[2]),
        .slot_stop         (slot_stop_raw[2]),
        .miss_valid        (miss_valid_raw[2]),
        .miss_ready        (miss_ready[2]),
        .miss_tag          (miss_tag_raw[2]),
        .miss_set          (miss_set_raw[2]),
        .miss_stage        (miss_stage_raw[2]),
        .fill_valid        (fill_valid[2]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[2]),
        .wb_ready          (wb_ready[2]),
        .wb_tag            (wb_tag_raw[2]),
        .wb_set            (wb_set_raw[2]),
        .wb_stage          (wb_stage_raw[2]),
        .wb_data_valid     (wb_data_valid_raw[2]),
        .wb_data_ready     (wb_data_ready[2]),
        .wb_data           (wb_data_raw[2]),
        .wb_poison         (wb_poison_raw[2]),
        .wb_last           (wb_last_raw[2]),
        .wb_done           (wb_done[2]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[2]),
        .ctl_flush         (ctl_flush[2]),
        .ctl_bist          (ctl_bist[2]),
        .ctl_hint_valid    (ctl_hint_valid[2]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[2]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[2]),
        .sts_walk_done     (sts_walk_done_raw[2]),
        .sts_flush_done    (sts_flush_done_raw[2]),
        .sts_bist_done     (sts_bist_done_raw[2]),
        .sts_bist_fail     (sts_bist_fail_raw[2]),
        .sts_idle          (sts_idle_raw[2]),
        .sts_inject_done   (sts_inject_done_raw[2]),
        .sts_corr          (sts_corr_raw[2]),
        .sts_err_valid     (sts_err_valid_raw[2]),
        .sts_err_poison    (sts_err_poison_raw[2]),
        .sts_err_tag       (sts_err_tag_raw[2]),
        .sts_err_set       (sts_err_set_raw[2]),
        .sts_err_beat      (sts_err_beat_raw[2]),
        .sts_tag_err       (sts_tag_err_raw[2])
    );

    rpc_bank u_bank3 (
        .clk               (bank_clk[3]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:6]),
        .scan_out          (bank_scan_out_raw[3]),
        .req_valid         (req_valid[3]),
        .req_write         (req_word[3][167]),
        .req_port          (req_port[3]),
        .req_id            (req_word[3][133:128]),
        .req_tag           (req_word[3][166:142]),
        .req_set           (req_word[3][141:136]),
        .req_beat          (req_word[3][135:134]),
        .req_wdata         (req_word[3][127:0]),
        .slot_grant        (slot_grant[3]),
        .slot_grant_replay (slot_grant_replay[3]),
        .slot_grant_port   (slot_grant_port[3]),
        .rsp_valid         (rsp_valid_raw[3]),
        .rsp_port          (rsp_port_raw[3]),
        .rsp_write         (rsp_write_raw[3]),
        .rsp_id            (rsp_id_raw[3]),
        .rsp_data          (rsp_data_raw[3]),
        .rsp_err           (rsp_err_raw[3]),
        .slot_req          (slot_req_raw[3]),
        .slot_replay       (slot_replay_raw[3]),
        .slot_port         (slot_port_raw[3]),
        .slot_stop         (slot_stop_raw[3]),
        .miss_valid        (miss_valid_raw[3]),
        .miss_ready        (miss_ready[3]),
        .miss_tag          (miss_tag_raw[3]),
        .miss_set          (miss_set_raw[3]),
        .miss_stage        (miss_stage_raw[3]),
        .fill_valid        (fill_valid[3]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[3]),
        .wb_ready          (wb_ready[3]),
        .wb_tag            (wb_tag_raw[3]),
        .wb_set            (wb_set_raw[3]),
        .wb_stage          (wb_stage_raw[3]),
        .wb_data_valid     (wb_data_valid_raw[3]),
        .wb_data_ready     (wb_data_ready[3]),
        .wb_data           (wb_data_raw[3]),
        .wb_poison         (wb_poison_raw[3]),
        .wb_last           (wb_last_raw[3]),
        .wb_done           (wb_done[3]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[3]),
        .ctl_flush         (ctl_flush[3]),
        .ctl_bist          (ctl_bist[3]),
        .ctl_hint_valid    (ctl_hint_valid[3]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[3]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[3]),
        .sts_walk_done     (sts_walk_done_raw[3]),
        .sts_flush_done    (sts_flush_done_raw[3]),
        .sts_bist_done     (sts_bist_done_raw[3]),
        .sts_bist_fail     (sts_bist_fail_raw[3]),
        .sts_idle          (sts_idle_raw[3]),
        .sts_inject_done   (sts_inject_done_raw[3]),
        .sts_corr          (sts_corr_raw[3]),
        .sts_err_valid     (sts_err_valid_raw[3]),
        .sts_err_poison    (sts_err_poison_raw[3]),
        .sts_err_tag       (sts_err_tag_raw[3]),
        .sts_err_set       (sts_err_set_raw[3]),
        .sts_err_beat      (sts_err_beat_raw[3]),
        .sts_tag_err       (sts_tag_err_raw[3])
    );

    rpc_bank u_bank4 (
        .clk               (bank_clk[4]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[9:8]),
        .scan_out          (bank_scan_out_raw[4]),
        .req_valid         (req_valid[4]),
        .req_write         (req_word[4][167]),
        .req_port          (req_port[4]),
        .req_id            (req_word[4][133:128]),
        .req_tag           (req_word[4][166:142]),
        .req_set           (req_word[4][141:136]),
        .req_beat          (req_word[4][135:134]),
        .req_wdata         (req_word[4][127:0]),
        .slot_grant        (slot_grant[4]),
        .slot_grant_replay (slot_grant_replay[4]),
        .slot_grant_port   (slot_grant_port[4]),
        .rsp_valid         (rsp_valid_raw[4]),
        .rsp_port          (rsp_port_raw[4]),
        .rsp_write         (rsp_write_raw[4]),
        .rsp_id            (rsp_id_raw[4]),
        .rsp_data          (rsp_data_raw[4]),
        .rsp_err           (rsp_err_raw[4]),
        .slot_req          (slot_req_raw[4]),
        .slot_replay       (slot_replay_raw[4]),
        .slot_port         (slot_port_raw[4]),
        .slot_stop         (slot_stop_raw[4]),
        .miss_valid        (miss_valid_raw[4]),
        .miss_ready        (miss_ready[4]),
        .miss_tag          (miss_tag_raw[4]),
        .miss_set          (miss_set_raw[4]),
        .miss_stage        (miss_stage_raw[4]),
        .fill_valid        (fill_valid[4]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[4]),
        .wb_ready          (wb_ready[4]),
        .wb_tag            (wb_tag_raw[4]),
        .wb_set            (wb_set_raw[4]),
        .wb_stage          (wb_stage_raw[4]),
        .wb_data_valid     (wb_data_valid_raw[4]),
        .wb_data_ready     (wb_data_ready[4]),
        .wb_data           (wb_data_raw[4]),
        .wb_poison         (wb_poison_raw[4]),
        .wb_last           (wb_last_raw[4]),
        .wb_done           (wb_done[4]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[4]),
        .ctl_flush         (ctl_flush[4]),
        .ctl_bist          (ctl_bist[4]),
        .ctl_hint_valid    (ctl_hint_valid[4]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[4]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[4]),
        .sts_walk_done     (sts_walk_done_raw[4]),
        .sts_flush_done    (sts_flush_done_raw[4]),
        .sts_bist_done     (sts_bist_done_raw[4]),
        .sts_bist_fail     (sts_bist_fail_raw[4]),
        .sts_idle          (sts_idle_raw[4]),
        .sts_inject_done   (sts_inject_done_raw[4]),
        .sts_corr          (sts_corr_raw[4]),
        .sts_err_valid     (sts_err_valid_raw[4]),
        .sts_err_poison    (sts_err_poison_raw[4]),
        .sts_err_tag       (sts_err_tag_raw[4]),
        .sts_err_set       (sts_err_set_raw[4]),
        .sts_err_beat      (sts_err_beat_raw[4]),
        .sts_tag_err       (sts_tag_err_raw[4])
    );

    rpc_bank u_bank5 (
        .clk               (bank_clk[5]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:10]),
        .scan_out          (bank_scan_out_raw[5]),
        .req_valid         (req_valid[5]),
        .req_write         (req_word[5][167]),
        .req_port          (req_port[5]),
        .req_id            (req_word[5][133:128]),
        .req_tag           (req_word[5][166:142]),
        .req_set           (req_word[5][141:136]),
        .req_beat          (req_word[5][135:134]),
        .req_wdata         (req_word[5][127:0]),
        .slot_grant        (slot_grant[5]),
        .slot_grant_replay (slot_grant_replay[5]),
        .slot_grant_port   (slot_grant_port[5]),
        .rsp_valid         (rsp_valid_raw[5]),
        .rsp_port          (rsp_port_raw[5]),
        .rsp_write         (rsp_write_raw[5]),
        .rsp_id            (rsp_id_raw[5]),
        .rsp_data          (rsp_data_raw[5]),
        .rsp_err           (rsp_err_raw[5]),
        .slot_req          (slot_req_raw[5]),
        .slot_replay       (slot_replay_raw[5]),
        .slot_port         (slot_port_raw[5]),
        .slot_stop         (slot_stop_raw[5]),
        .miss_valid        (miss_valid_raw[5]),
        .miss_ready        (miss_ready[5]),
        .miss_tag          (miss_tag_raw[5]),
        .miss_set          (miss_set_raw[5]),
        .miss_stage        (miss_stage_raw[5]),
        .fill_valid        (fill_valid[5]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[5]),
        .wb_ready          (wb_ready[5]),
        .wb_tag            (wb_tag_raw[5]),
        .wb_set            (wb_set_raw[5]),
        .wb_stage          (wb_stage_raw[5]),
        .wb_data_valid     (wb_data_valid_raw[5]),
        .wb_data_ready     (wb_data_ready[5]),
        .wb_data           (wb_data_raw[5]),
        .wb_poison         (wb_poison_raw[5]),
        .wb_last           (wb_last_raw[5]),
        .wb_done           (wb_done[5]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[5]),
        .ctl_flush         (ctl_flush[5]),
        .ctl_bist          (ctl_bist[5]),
        .ctl_hint_valid    (ctl_hint_valid[5]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[5]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[5]),
        .sts_walk_done     (sts_walk_done_raw[5]),
        .sts_flush_done    (sts_flush_done_raw[5]),
        .sts_bist_done     (sts_bist_done_raw[5]),
        .sts_bist_fail     (sts_bist_fail_raw[5]),
        .sts_idle          (sts_idle_raw[5]),
        .sts_inject_done   (sts_inject_done_raw[5]),
        .sts_corr          (sts_corr_raw[5]),
        .sts_err_valid     (sts_err_valid_raw[5]),
        .sts_err_poison    (sts_err_poison_raw[5]),
        .sts_err_tag       (sts_err_tag_raw[5]),
        .sts_err_set       (sts_err_set_raw[5]),
        .sts_err_beat      (sts_err_beat_raw[5]),
        .sts_tag_err       (sts_tag_err_raw[5])
    );

    rpc_bank u_bank6 (
        .clk               (bank_clk[6]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[13:12]),
        .scan_out          (bank_scan_out_raw[6]),
        .req_valid         (req_valid[6]),
        .req_write         (req_word[6][167]),
        .req_port          (req_port[6]),
        .req_id            (req_word[6][133:128]),
        .req_tag           (req_word[6][166:142]),
        .req_set           (req_word[6][141:136]),
        .req_beat          (req_word[6][135:134]),
        .req_wdata         (req_word[6][127:0]),
        .slot_grant        (slot_grant[6]),
        .slot_grant_replay (slot_grant_replay[6]),
        .slot_grant_port   (slot_grant_port[6]),
        .rsp_valid         (rsp_valid_raw[6]),
        .rsp_port          (rsp_port_raw[6]),
        .rsp_write         (rsp_write_raw[6]),
        .rsp_id            (rsp_id_raw[6]),
        .rsp_data          (rsp_data_raw[6]),
        .rsp_err           (rsp_err_raw[6]),
        .slot_req          (slot_req_raw[6]),
        .slot_replay       (slot_replay_raw[6]),
        .slot_port         (slot_port_raw[6]),
        .slot_stop         (slot_stop_raw[6]),
        .miss_valid        (miss_valid_raw[6]),
        .miss_ready        (miss_ready[6]),
        .miss_tag          (miss_tag_raw[6]),
        .miss_set          (miss_set_raw[6]),
        .miss_stage        (miss_stage_raw[6]),
        .fill_valid        (fill_valid[6]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[6]),
        .wb_ready          (wb_ready[6]),
        .wb_tag            (wb_tag_raw[6]),
        .wb_set            (wb_set_raw[6]),
        .wb_stage          (wb_stage_raw[6]),
        .wb_data_valid     (wb_data_valid_raw[6]),
        .wb_data_ready     (wb_data_ready[6]),
        .wb_data           (wb_data_raw[6]),
        .wb_poison         (wb_poison_raw[6]),
        .wb_last           (wb_last_raw[6]),
        .wb_done           (wb_done[6]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[6]),
        .ctl_flush         (ctl_flush[6]),
        .ctl_bist          (ctl_bist[6]),
        .ctl_hint_valid    (ctl_hint_valid[6]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[6]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[6]),
        .sts_walk_done     (sts_walk_done_raw[6]),
        .sts_flush_done    (sts_flush_done_raw[6]),
        .sts_bist_done     (sts_bist_done_raw[6]),
        .sts_bist_fail     (sts_bist_fail_raw[6]),
        .sts_idle          (sts_idle_raw[6]),
        .sts_inject_done   (sts_inject_done_raw[6]),
        .sts_corr          (sts_corr_raw[6]),
        .sts_err_valid     (sts_err_valid_raw[6]),
        .sts_err_poison    (sts_err_poison_raw[6]),
        .sts_err_tag       (sts_err_tag_raw[6]),
        .sts_err_set       (sts_err_set_raw[6]),
        .sts_err_beat      (sts_err_beat_raw[6]),
        .sts_tag_err       (sts_tag_err_raw[6])
    );

    rpc_bank u_bank7 (
        .clk               (bank_clk[7]),
        .rst_n             (bank_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:14]),
        .scan_out          (bank_scan_out_raw[7]),
        .req_valid         (req_valid[7]),
        .req_write         (req_word[7][167]),
        .req_port          (req_port[7]),
        .req_id            (req_word[7][133:128]),
        .req_tag           (req_word[7][166:142]),
        .req_set           (req_word[7][141:136]),
        .req_beat          (req_word[7][135:134]),
        .req_wdata         (req_word[7][127:0]),
        .slot_grant        (slot_grant[7]),
        .slot_grant_replay (slot_grant_replay[7]),
        .slot_grant_port   (slot_grant_port[7]),
        .rsp_valid         (rsp_valid_raw[7]),
        .rsp_port          (rsp_port_raw[7]),
        .rsp_write         (rsp_write_raw[7]),
        .rsp_id            (rsp_id_raw[7]),
        .rsp_data          (rsp_data_raw[7]),
        .rsp_err           (rsp_err_raw[7]),
        .slot_req          (slot_req_raw[7]),
        .slot_replay       (slot_replay_raw[7]),
        .slot_port         (slot_port_raw[7]),
        .slot_stop         (slot_stop_raw[7]),
        .miss_valid        (miss_valid_raw[7]),
        .miss_ready        (miss_ready[7]),
        .miss_tag          (miss_tag_raw[7]),
        .miss_set          (miss_set_raw[7]),
        .miss_stage        (miss_stage_raw[7]),
        .fill_valid        (fill_valid[7]),
        .fill_stage        (fill_stage),
        .fill_data         (fill_data),
        .fill_poison       (fill_poison),
        .fill_last         (fill_last),
        .wb_valid          (wb_valid_raw[7]),
        .wb_ready          (wb_ready[7]),
        .wb_tag            (wb_tag_raw[7]),
        .wb_set            (wb_set_raw[7]),
        .wb_stage          (wb_stage_raw[7]),
        .wb_data_valid     (wb_data_valid_raw[7]),
        .wb_data_ready     (wb_data_ready[7]),
        .wb_data           (wb_data_raw[7]),
        .wb_poison         (wb_poison_raw[7]),
        .wb_last           (wb_last_raw[7]),
        .wb_done           (wb_done[7]),
        .wb_done_stage     (wb_done_stage),
        .ctl_walk          (ctl_walk[7]),
        .ctl_flush         (ctl_flush[7]),
        .ctl_bist          (ctl_bist[7]),
        .ctl_hint_valid    (ctl_hint_valid[7]),
        .ctl_hint_tag      (ctl_hint_tag),
        .ctl_hint_set      (ctl_hint_set),
        .ctl_inject_arm    (ctl_inject_arm[7]),
        .ctl_inject_kind   (ctl_inject_kind),
        .ctl_inject_bit    (ctl_inject_bit),
        .sts_hint_ready    (sts_hint_ready_raw[7]),
        .sts_walk_done     (sts_walk_done_raw[7]),
        .sts_flush_done    (sts_flush_done_raw[7]),
        .sts_bist_done     (sts_bist_done_raw[7]),
        .sts_bist_fail     (sts_bist_fail_raw[7]),
        .sts_idle          (sts_idle_raw[7]),
        .sts_inject_done   (sts_inject_done_raw[7]),
        .sts_corr          (sts_corr_raw[7]),
        .sts_err_valid     (sts_err_valid_raw[7]),
        .sts_err_poison    (sts_err_poison_raw[7]),
        .sts_err_tag       (sts_err_tag_raw[7]),
        .sts_err_set       (sts_err_set_raw[7]),
        .sts_err_beat      (sts_err_beat_raw[7]),
        .sts_tag_err       (sts_tag_err_raw[7])
    );

endmodule
