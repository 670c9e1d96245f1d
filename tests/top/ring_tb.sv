// ===========================================================================
// ring_tb.sv : ring node, registers and clock crossing with resets
// ===========================================================================

`timescale 1ns / 10ps

module ring_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    logic core_rst_n;
    logic ring_reset_n;

    always #0.47 clk = ~clk;
    always #5.13 ring_clk = ~ring_clk;

    rpc_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (core_rst_n)
    );

    rpc_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (ring_reset_n)
    );

    // Ring pins
    logic        ring_in_valid;
    logic        ring_in_resp;
    logic        ring_in_write;
    logic [3:0]  ring_in_hop;
    logic [7:0]  ring_in_addr;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic        ring_out_resp;
    logic        ring_out_write;
    logic [3:0]  ring_out_hop;
    logic [7:0]  ring_out_addr;
    logic [31:0] ring_out_data;

    logic        access;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic [31:0] read_data;
    logic        request_toggle;
    logic [15:0] command;
    logic        acknowledge_toggle;
    logic [91:0] snapshot;

    // Core side, driven by the model below
    logic [2:0]       state;
    logic             off_ack;
    logic             bist_ready;
    logic             bist_active;
    logic [2:0]       bist_bank;
    logic             result_valid;
    logic [11:0]      result_fail;
    logic             bist_start;
    logic [2:0]       bist_start_bank;
    logic [7:0]       err_valid;
    logic [7:0]       err_poison;
    logic [7:0][24:0] err_tag;
    logic [7:0][5:0]  err_set;
    logic [7:0][1:0]  err_beat;
    logic [7:0][2:0]  corr;
    logic [7:0]       tag_err;
    logic [7:0]       inject_done;
    logic [7:0]       inject_arm;
    logic [2:0]       inject_kind;
    logic [4:0]       inject_bit;
    logic             axi_read_error;
    logic             axi_write_error;

    rpc_ring_node u_node (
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

    rpc_ring_regs u_regs (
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

    rpc_core_link u_link (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .request_toggle     (request_toggle),
        .command            (command),
        .acknowledge_toggle (acknowledge_toggle),
        .snapshot           (snapshot),
        .state              (state),
        .off_ack            (off_ack),
        .bist_ready         (bist_ready),
        .bist_active        (bist_active),
        .bist_bank          (bist_bank),
        .result_valid       (result_valid),
        .result_fail        (result_fail),
        .bist_start         (bist_start),
        .bist_start_bank    (bist_start_bank),
        .err_valid          (err_valid),
        .err_poison         (err_poison),
        .err_tag            (err_tag),
        .err_set            (err_set),
        .err_beat           (err_beat),
        .corr               (corr),
        .tag_err            (tag_err),
        .inject_done        (inject_done),
        .inject_arm         (inject_arm),
        .inject_kind        (inject_kind),
        .inject_bit         (inject_bit),
        .axi_read_error     (axi_read_error),
        .axi_write_error    (axi_write_error)
    );

    int errors;

    task automatic fail(input string what);
        errors++;
        if (errors < 12) $display("ERROR at %0t: %s", $time, what);
    endtask

    // -----------------------------------------------------------------------
    // Core model: BIST runs and injections
    // -----------------------------------------------------------------------

    int bist_runs [8];
    int inject_arms [8];
    int injections [8];
    int bist_timer;
    bit bist_result_on;
    bit [7:0] arm_seen;
    int inject_timer [8];
    bit inject_auto;

    always @(negedge clk) begin
        if (core_rst_n && bist_start) begin
            bist_runs[bist_start_bank]++;
        end
    end

    always @(posedge clk) begin
        #0.05;
        result_valid = 1'b0;
        if (!core_rst_n) begin
            bist_active = 1'b0;
            bist_timer = 0;
        end else begin
            if (bist_start === 1'b1 && !bist_active) begin
                bist_active = 1'b1;
                bist_bank = bist_start_bank;
                bist_timer = 400;
            end
            if (bist_active) begin
                bist_timer--;
                if (bist_timer == 100 && bist_result_on) begin
                    result_valid = 1'b1;
                    result_fail = 12'(12'hA50 + bist_bank);
                end
                if (bist_timer == 0) bist_active = 1'b0;
            end
        end
        inject_done = '0;
        for (int b = 0; b < 8; b++) begin
            if (core_rst_n && inject_arm[b] && !arm_seen[b]) begin
                inject_arms[b]++;
                inject_timer[b] = 5 + $urandom % 20;
            end
            arm_seen[b] = inject_arm[b] & core_rst_n;
            if (inject_arm[b] && inject_auto && inject_timer[b] > 0) begin
                inject_timer[b]--;
                if (inject_timer[b] == 0) begin
                    inject_done[b] = 1'b1;
                    injections[b]++;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Ring master
    // -----------------------------------------------------------------------

    task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_resp  = 1'b0;
        ring_in_write = write;
        ring_in_hop   = 4'd0;
        ring_in_addr  = addr;
        ring_in_data  = data;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        if (!ring_out_valid || !ring_out_resp || ring_out_write != write || ring_out_hop != 0 || ring_out_addr != addr) fail($sformatf("response to %h", addr));
        if (write && ring_out_data != data) fail("write response data");
        rdata = ring_out_data;
    endtask

    task automatic ring_read(input logic [7:0] addr, output logic [31:0] rdata);
        ring_access(1'b0, addr, 32'd0, rdata);
    endtask

    task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        ring_access(1'b1, addr, data, unused);
    endtask

    task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
        logic [31:0] rdata;
        ring_read(addr, rdata);
        if (rdata !== value) fail($sformatf("%s: read %h, expected %h", what, rdata, value));
    endtask

    task automatic settle();
        repeat (12) @(posedge ring_clk);
    endtask

    // Pass-through packets and executed reads of ID and unmapped addresses
    task automatic packet_phase(input int count);
        logic        valid_s;
        logic        resp_s;
        logic        write_s;
        logic [3:0]  hop_s;
        logic [7:0]  addr_s;
        logic [31:0] data_s;
        for (int i = 0; i < count; i++) begin
            @(posedge ring_clk);
            #1;
            if (i > 0 && valid_s) begin
                bit exec;
                exec = ~resp_s & (hop_s == 0);
                if (!ring_out_valid) fail("packet lost");
                else if (ring_out_resp != (resp_s | exec) || ring_out_write != write_s || ring_out_addr != addr_s) fail("packet fields");
                else if (ring_out_hop != ((resp_s | exec) ? hop_s : hop_s - 4'd1)) fail("hop count");
                else if (exec && !write_s && ring_out_data != (addr_s == 8'h00 ? 32'h5250_4301 : 32'd0)) fail("executed read value");
                else if (!(exec && !write_s) && ring_out_data != data_s) fail("packet data");
            end else if (i > 0 && ring_out_valid) begin
                fail("empty slot left valid");
            end
            valid_s = ($urandom % 100) < 80;
            resp_s  = $urandom;
            hop_s   = $urandom;
            write_s = 1'b0;
            addr_s  = (($urandom % 2) == 0) ? 8'h00 : 8'(8'h20 + $urandom % 200);
            data_s  = $urandom;
            if (~resp_s & (hop_s == 0) & (($urandom % 2) == 0)) begin
                write_s = 1'b1;
                addr_s  = 8'(8'h20 + $urandom % 200);
            end
            ring_in_valid = valid_s;
            ring_in_resp  = resp_s;
            ring_in_write = write_s;
            ring_in_hop   = hop_s;
            ring_in_addr  = addr_s;
            ring_in_data  = data_s;
        end
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        @(posedge ring_clk);
    endtask

    task automatic pulse_core(input logic [7:0] banks_err, input logic [7:0] banks_poison);
        @(posedge clk);
        #0.1;
        err_valid = banks_err;
        err_poison = banks_poison;
        @(posedge clk);
        #0.1;
        err_valid = '0;
        err_poison = '0;
    endtask

    task automatic total_runs(output int sum);
        sum = 0;
        for (int b = 0; b < 8; b++) sum += bist_runs[b];
    endtask

    task automatic total_arms(output int sum);
        sum = 0;
        for (int b = 0; b < 8; b++) sum += inject_arms[b];
    endtask

    task automatic total_injections(output int sum);
        sum = 0;
        for (int b = 0; b < 8; b++) sum += injections[b];
    endtask

    // A reset of one domain, or both, at a random moment
    task automatic random_reset(input int which);
        int delay;
        delay = $urandom % 40;
        for (int i = 0; i < delay; i++) @(posedge clk);
        #0.23;
        if (which == 0 || which == 2) rst_n = 1'b0;
        if (which == 1 || which == 2) ring_rst_n = 1'b0;
        fork
            begin
                if (which == 0 || which == 2) begin
                    repeat (8) @(posedge clk);
                    #0.11;
                    rst_n = 1'b1;
                end
            end
            begin
                if (which == 1 || which == 2) begin
                    repeat (4) @(posedge ring_clk);
                    #0.37;
                    ring_rst_n = 1'b1;
                end
            end
        join
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    logic [31:0] rdata;
    int          runs_before;
    int          runs_after;
    int          arms_before;
    int          arms_after;
    int          discarded;
    int          executed;
    int          resets_core;
    int          resets_ring;
    int          waited;

    initial begin
        errors = 0;
        discarded = 0;
        executed = 0;
        resets_core = 0;
        resets_ring = 0;
        for (int b = 0; b < 8; b++) begin
            bist_runs[b] = 0;
            inject_arms[b] = 0;
            injections[b] = 0;
            inject_timer[b] = 0;
        end
        arm_seen = '0;
        inject_auto = 1'b1;
        bist_result_on = 1'b1;
        state = 3'd0;
        off_ack = 1'b1;
        bist_ready = 1'b0;
        bist_active = 1'b0;
        bist_bank = '0;
        result_valid = 1'b0;
        result_fail = '0;
        err_valid = '0;
        err_poison = '0;
        err_tag = '0;
        err_set = '0;
        err_beat = '0;
        corr = '0;
        tag_err = '0;
        inject_done = '0;
        axi_read_error = 1'b0;
        axi_write_error = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_resp = 1'b0;
        ring_in_write = 1'b0;
        ring_in_hop = '0;
        ring_in_addr = '0;
        ring_in_data = '0;

        // Both resets at their minimum lengths, from whatever state the flops start in
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #3.3;
        fork
            begin
                repeat (8) @(posedge clk);
                #0.2 rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ring_clk);
                #0.3 ring_rst_n = 1'b1;
            end
        join
        settle();
        total_runs(runs_after);
        total_arms(arms_after);
        if (runs_after != 0 || arms_after != 0) fail($sformatf("command from the start state: %0d runs, %0d arms", runs_after, arms_after));
        expect_read(8'h02, 32'd0, "BIST_CTRL after reset");
        expect_read(8'h07, 32'd0, "INJECT after reset");

        // Node rules
        packet_phase(3000);
        expect_read(8'h00, 32'h5250_4301, "ID");

        // Status copy
        state = 3'd5;
        off_ack = 1'b0;
        settle();
        expect_read(8'h01, 32'h0000_0005, "STATUS drain");
        state = 3'd3;
        settle();
        expect_read(8'h01, 32'h0000_0103, "STATUS ready");
        state = 3'd0;
        off_ack = 1'b1;
        settle();
        expect_read(8'h01, 32'h0000_0200, "STATUS off");

        // Error records: two banks in one cycle, the lower one is recorded
        err_tag[5] = 25'h1ab_cdef;
        err_set[5] = 6'h2d;
        err_beat[5] = 2'd2;
        err_tag[6] = 25'h0000001;
        pulse_core(8'b0110_0000, 8'b0100_0000);
        settle();
        expect_read(8'h03, 32'h0000_0003, "ERR_STATUS uncorrectable and poisoned");
        expect_read(8'h04, {err_tag[5][16:0], err_set[5], 3'd5, err_beat[5], 4'd0}, "ERR_ADDR_LO");
        expect_read(8'h05, {24'd0, err_tag[5][24:17]}, "ERR_ADDR_HI");
        ring_write(8'h03, 32'h0000_0001);
        expect_read(8'h03, 32'h0000_0002, "ERR_STATUS after clear");
        ring_write(8'h03, 32'h0000_001f);
        @(posedge clk);
        #0.1 axi_read_error = 1'b1;
        @(posedge clk);
        #0.1 axi_read_error = 1'b0;
        axi_write_error = 1'b1;
        @(posedge clk);
        #0.1 axi_write_error = 1'b0;
        tag_err = 8'h24;
        settle();
        expect_read(8'h03, 32'h0000_001c, "ERR_STATUS AXI and tag");
        expect_read(8'h08, 32'h0000_0024, "TAG_ERR");
        tag_err = '0;
        settle();
        ring_write(8'h03, 32'h0000_001f);
        expect_read(8'h03, 32'h0000_0000, "ERR_STATUS cleared");
        expect_read(8'h08, 32'h0000_0000, "TAG_ERR cleared");

        // Corrected words: an exact count, then saturation
        ring_write(8'h06, 32'd0);
        for (int i = 0; i < 300; i++) begin
            @(posedge clk);
            #0.1;
            for (int b = 0; b < 8; b++) corr[b] = 3'((i + b) % 5);
        end
        @(posedge clk);
        #0.1 corr = '0;
        settle();
        begin
            int sum;
            sum = 0;
            for (int i = 0; i < 300; i++) for (int b = 0; b < 8; b++) sum += (i + b) % 5;
            expect_read(8'h06, 32'(sum), "CORR_COUNT");
        end
        @(posedge clk);
        #0.1;
        for (int b = 0; b < 8; b++) corr[b] = 3'd4;
        repeat (2200) @(posedge clk);
        #0.1 corr = '0;
        settle();
        expect_read(8'h06, 32'h0000_ffff, "CORR_COUNT saturated");
        ring_write(8'h06, 32'h1234);
        settle();
        expect_read(8'h06, 32'h0000_0000, "CORR_COUNT cleared");

        // BIST: waits while the core is not ready, then runs once
        ring_write(8'h02, 32'h0000_0105);
        settle();
        expect_read(8'h02, 32'h0000_0105, "BIST_CTRL pending");
        total_runs(runs_before);
        if (runs_before != 0) fail("BIST ran while not ready");
        bist_ready = 1'b1;
        settle();
        expect_read(8'h02, 32'h0000_0005, "BIST_CTRL taken");
        expect_read(8'h15, 32'h0002_0000, "BIST_RESULT busy");
        repeat (6) settle();
        expect_read(8'h15, 32'h0001_0A55, "BIST_RESULT done");
        if (bist_runs[5] != 1) fail("BIST did not run exactly once");

        // Injection: armed once, cleared after the bank's write
        ring_write(8'h07, 32'h0000_0131);
        repeat (4) settle();
        expect_read(8'h07, 32'h0000_0031, "INJECT done");
        if (inject_arms[3] != 1) fail("injection not armed exactly once");
        if (inject_arm != 0) fail("injection still armed");
        total_arms(arms_before);
        ring_write(8'h07, 32'h0000_0120);
        settle();
        expect_read(8'h07, 32'h0000_0020, "INJECT kind 0");
        total_arms(arms_after);
        if (arms_after != arms_before) fail("kind 0 armed a bank");
        ring_write(8'h07, 32'h0009_0125);
        repeat (4) settle();
        expect_read(8'h07, 32'h0009_0025, "INJECT kind 5 done");
        total_arms(arms_after);
        if (arms_after != arms_before + 1) fail("kind 5 not armed exactly once");
        if (inject_kind != 3'd5 || inject_bit != 5'd9) fail("kind 5 or its bit not passed to the bank");

        // Reset stress: commands in flight, one reset or both at a random moment
        for (int iter = 0; iter < 300; iter++) begin
            int which;
            int bank;
            which = iter % 3;
            bank = iter % 8;
            total_runs(runs_before);
            total_injections(arms_before);
            bist_result_on = 1'b0;
            ring_write(8'h02, 32'(32'h100 | bank));
            ring_write(8'h07, 32'(32'h101 | (bank << 4)));
            random_reset(which);
            if (which != 1) resets_core++;
            if (which != 0) resets_ring++;

            // Every command bit clears: nothing is stuck
            waited = 0;
            do begin
                settle();
                ring_read(8'h02, rdata);
                waited++;
            end while (rdata[8] && waited < 20);
            if (rdata[8]) fail("BIST start stuck");
            waited = 0;
            do begin
                settle();
                ring_read(8'h07, rdata);
                waited++;
            end while (rdata[8] && waited < 20);
            if (rdata[8]) fail("INJECT arm stuck");
            repeat (6) settle();
            total_runs(runs_after);
            total_injections(arms_after);
            if (runs_after - runs_before > 1) fail("BIST command repeated");
            if (arms_after - arms_before > 1) fail("injection repeated");
            if (runs_after == runs_before) discarded++;
            else executed++;
        end

        $display("reset stress: %0d core resets, %0d ring resets, BIST commands executed %0d, discarded %0d",
                 resets_core, resets_ring, executed, discarded);
        if (errors == 0 && executed > 50 && discarded > 10) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
