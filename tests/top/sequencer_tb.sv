// ===========================================================================
// sequencer_tb.sv : power sequencer with clock gates and bank models
// ===========================================================================

`timescale 1ns / 10ps

module sequencer_tb;

    logic clk = 1'b0;
    logic rst_n;

    always #0.5 clk = ~clk;

    logic             pwr_off_req;
    logic             pwr_bank_good;
    logic             pwr_off_ack;
    logic             bist_start;
    logic [2:0]       bist_start_bank;
    logic             ports_quiet;
    logic [7:0]       sts_idle;
    logic [7:0]       sts_walk_done;
    logic [7:0]       sts_flush_done;
    logic [7:0]       sts_bist_done;
    logic [7:0][11:0] sts_bist_fail;
    logic [2:0]       state;
    logic             ready;
    logic             bist_ready;
    logic             hint_discard;
    logic             clamp;
    logic             clock_enable;
    logic             bank_rst_n;
    logic [7:0]       ctl_walk;
    logic [7:0]       ctl_flush;
    logic [7:0]       ctl_bist;
    logic             bist_active;
    logic [2:0]       bist_bank;
    logic             result_valid;
    logic [11:0]      result_fail;
    logic [7:0]       bank_clk;

    rpc_sequencer u_dut (.*);

    for (genvar b = 0; b < 8; b++) begin : g_gate
        rpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (clock_enable),
            .test_enable (1'b0),
            .gated_clk   (bank_clk[b])
        );
    end

    int errors;
    int cycle;

    task automatic fail(input string what);
        errors++;
        if (errors < 12) $display("ERROR at cycle %0d: %s", cycle, what);
    endtask

    // -----------------------------------------------------------------------
    // Bank models on their gated clocks
    // -----------------------------------------------------------------------

    int  reset_edges [8];
    int  walk_left [8];
    int  flush_left [8];
    int  march_left [8];
    int  walks [8];
    int  flushes [8];
    int  marches [8];
    int  walk_finished [8];
    int  flush_finished [8];
    int  march_finished [8];
    int  edges_while_off;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        always @(posedge bank_clk[b]) begin
            if (!bank_rst_n) begin
                reset_edges[b]++;
                sts_walk_done[b]  <= 1'b0;
                sts_flush_done[b] <= 1'b0;
                sts_bist_done[b]  <= 1'b0;
                walk_left[b] = 0;
                flush_left[b] = 0;
                march_left[b] = 0;
            end else begin
                if (clamp && (ctl_walk[b] | ctl_flush[b] | ctl_bist[b])) fail($sformatf("bank %0d given work while clamped", b));
                if (ctl_walk[b]) begin
                    walks[b]++;
                    walk_left[b] = 66;
                    sts_walk_done[b] <= 1'b0;
                end else if (walk_left[b] > 0) begin
                    walk_left[b]--;
                    if (walk_left[b] == 0) begin
                        sts_walk_done[b] <= 1'b1;
                        walk_finished[b] = cycle;
                    end
                end
                if (ctl_flush[b]) begin
                    flushes[b]++;
                    flush_left[b] = 20 + b * 3;
                    sts_flush_done[b] <= 1'b0;
                end else if (flush_left[b] > 0) begin
                    flush_left[b]--;
                    if (flush_left[b] == 0) begin
                        sts_flush_done[b] <= 1'b1;
                        flush_finished[b] = cycle;
                    end
                end
                if (ctl_bist[b]) begin
                    marches[b]++;
                    march_left[b] = 300;
                    sts_bist_done[b] <= 1'b0;
                    sts_bist_fail[b] <= '0;
                end else if (march_left[b] > 0) begin
                    march_left[b]--;
                    if (march_left[b] == 5) sts_bist_fail[b] <= 12'(12'h300 + b);
                    if (march_left[b] == 0) begin
                        sts_bist_done[b] <= 1'b1;
                        march_finished[b] = cycle;
                    end
                end
            end
        end
    end

    // Rules checked at every edge
    logic clamp_q;
    logic ack_q;
    logic [2:0] state_q;
    int   entered_ready;
    int   entered_off;
    int   results;
    logic [11:0] last_result;

    always @(posedge clk) begin
        #0.05;
        cycle++;
        if (rst_n) begin
            if (!clamp && !bank_rst_n) fail("clamps free while the bank reset is asserted");
            if (!clamp && !clock_enable) fail("clamps free while the clocks are stopped");
            if (pwr_off_ack && (!clamp || clock_enable || bank_rst_n)) fail("acknowledge before clamps, clocks and reset");
            if (pwr_off_ack && !ack_q && state != 3'd0) fail("acknowledge outside the off state");
            if ((ctl_walk | ctl_flush | ctl_bist) != 0 && !clock_enable) fail("command pulse with the clocks stopped");
            if (ready != (state == 3'd3)) fail("ready output");
            if (state == 3'd3 && state_q != 3'd3) begin
                entered_ready = cycle;
                for (int b = 0; b < 8; b++) begin
                    if (sts_walk_done[b] !== 1'b1 && walks[b] > 0) fail($sformatf("ready before bank %0d finished its walk", b));
                end
            end
            if (state == 3'd0 && state_q != 3'd0) entered_off = cycle;
            if (result_valid) begin
                results++;
                last_result = result_fail;
            end
        end
        clamp_q = clamp;
        ack_q = pwr_off_ack;
        state_q = state;
    end

    always @(posedge clk) begin
        if (!clock_enable && bank_clk !== 8'h00) edges_while_off++;
    end

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------

    task automatic wait_state(input logic [2:0] code, input int limit, input string what);
        int n;
        n = 0;
        while (state != code && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (state != code) fail($sformatf("state %0d not reached: %s", code, what));
    endtask

    // Asynchronous input change at an odd time
    task automatic set_async(ref logic signal, input logic value);
        #(0.13 + ($urandom % 70) / 100.0);
        signal = value;
    endtask

    task automatic power_up_and_check();
        int start_edges [8];
        for (int b = 0; b < 8; b++) start_edges[b] = reset_edges[b];
        set_async(pwr_off_req, 1'b0);
        set_async(pwr_bank_good, 1'b1);
        wait_state(3'd1, 10, "bank reset");
        @(posedge clk);
        #0.1;
        if (pwr_off_ack) fail("acknowledge high in bank reset");
        wait_state(3'd2, 30, "walk");
        for (int b = 0; b < 8; b++) begin
            if (reset_edges[b] - start_edges[b] != 16) fail($sformatf("bank %0d saw %0d reset edges", b, reset_edges[b] - start_edges[b]));
        end
        if (!hint_discard) fail("hints kept in the power-up walk");
        wait_state(3'd3, 200, "ready after walk");
    endtask

    task automatic power_down_and_check();
        int quiet_from;
        set_async(pwr_off_req, 1'b1);
        wait_state(3'd4, 10, "drain");
        ports_quiet = 1'b0;
        sts_idle = 8'h7f;
        repeat (10) @(posedge clk);
        if (state != 3'd4) fail("left drain while busy");
        #0.1 ports_quiet = 1'b1;
        repeat (3) @(posedge clk);
        #0.1 sts_idle = 8'hff;
        quiet_from = cycle;
        wait_state(3'd5, 20, "flush");
        if (cycle - quiet_from < 4) fail("drain shorter than four quiet cycles");
        wait_state(3'd0, 200, "off after flush");
        for (int b = 0; b < 8; b++) begin
            if (flush_finished[b] > entered_off) fail($sformatf("off before bank %0d flushed", b));
        end
        @(posedge clk);
        @(posedge clk);
        #0.1;
        if (!pwr_off_ack || !clamp || clock_enable || bank_rst_n) fail("off state outputs");
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    initial begin
        errors = 0;
        cycle = 0;
        results = 0;
        edges_while_off = 0;
        entered_ready = 0;
        entered_off = 0;
        for (int b = 0; b < 8; b++) begin
            reset_edges[b] = 0;
            walks[b] = 0;
            flushes[b] = 0;
            marches[b] = 0;
            walk_finished[b] = 0;
            flush_finished[b] = 0;
            march_finished[b] = 0;
            walk_left[b] = 0;
            flush_left[b] = 0;
            march_left[b] = 0;
        end
        pwr_off_req = 1'b1;
        pwr_bank_good = 1'b0;
        bist_start = 1'b0;
        bist_start_bank = '0;
        ports_quiet = 1'b1;
        sts_idle = 8'hff;
        sts_walk_done = $urandom;
        sts_flush_done = $urandom;
        sts_bist_done = $urandom;
        sts_bist_fail = '0;

        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.3 rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.1;
        if (state != 3'd0 || !clamp || clock_enable || bank_rst_n || !pwr_off_ack || ready) fail("off state after reset");

        // Off until the bank supply is good
        set_async(pwr_off_req, 1'b0);
        repeat (20) @(posedge clk);
        if (state != 3'd0) fail("left off without bank_good");
        power_up_and_check();

        // Power cycle
        repeat (30) @(posedge clk);
        power_down_and_check();
        set_async(pwr_bank_good, 1'b0);
        repeat (20) @(posedge clk);
        power_up_and_check();

        // BIST of bank 6, with stale done levels in the other banks
        repeat (10) @(posedge clk);
        #0.1;
        bist_start = 1'b1;
        bist_start_bank = 3'd6;
        @(posedge clk);
        #0.1 bist_start = 1'b0;
        wait_state(3'd4, 5, "BIST drain");
        if (!bist_active || bist_bank != 3'd6) fail("BIST run not active");
        if (bist_ready) fail("BIST ready during a run");
        wait_state(3'd5, 20, "BIST flush");
        wait_state(3'd6, 200, "march");
        if (flushes[6] != 2) fail("bank 6 not flushed once for BIST");
        if (flushes[5] != 1) fail("another bank flushed for BIST");
        if (hint_discard) fail("hints discarded during BIST");
        wait_state(3'd2, 400, "BIST walk");
        if (results != 1 || last_result != 12'h306) fail("BIST result");
        if (hint_discard) fail("hints discarded in the BIST walk");
        wait_state(3'd3, 200, "ready after BIST");
        if (march_finished[6] == 0 || marches[6] != 1 || marches[2] != 0) fail("march count");
        if (walks[6] != 3 || walks[1] != 2) fail("walk count after BIST");
        if (bist_active) fail("BIST active after the run");

        // Power-down during BIST waits for its end
        #0.1;
        bist_start = 1'b1;
        bist_start_bank = 3'd1;
        @(posedge clk);
        #0.1 bist_start = 1'b0;
        repeat (50) @(posedge clk);
        set_async(pwr_off_req, 1'b1);
        wait_state(3'd3, 800, "ready before power-down");
        wait_state(3'd0, 400, "off after BIST and power-down");
        if (marches[1] != 1) fail("BIST cut short by power-down");

        // BIST start ignored while off is requested
        if (bist_ready) fail("BIST ready while off");

        // rst_n in the middle of a power-up
        set_async(pwr_off_req, 1'b0);
        wait_state(3'd2, 40, "walk before reset");
        repeat (5) @(posedge clk);
        #0.37 rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #0.1;
        if (state != 3'd0 || !clamp || clock_enable || bank_rst_n) fail("reset does not return to off");
        repeat (6) @(posedge clk);
        #0.2 rst_n = 1'b1;
        power_up_and_check();

        if (edges_while_off != 0) fail("bank clock ran while disabled");
        $display("walks %0d, flushes %0d, marches %0d, BIST results %0d", walks[0] + walks[6], flushes[0] + flushes[6], marches[1] + marches[6], results);
        if (errors == 0) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200us;
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
