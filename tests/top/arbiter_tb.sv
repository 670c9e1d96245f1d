// ===========================================================================
// arbiter_tb.sv : ports and west arbiter against a cycle model
// ===========================================================================

`timescale 1ns / 100ps

module arbiter_tb;

    logic clk = 1'b0;
    logic rst_n;

    always #1 clk = ~clk;

    // Port pins
    logic [3:0]         req_valid;
    logic [3:0]         req_ready;
    logic [3:0]         req_write;
    logic [3:0][39:0]   req_addr;
    logic [3:0][127:0]  req_wdata;
    logic [3:0][5:0]    req_id;

    // Between ports and arbiter
    logic               cache_ready;
    logic [3:0]         lost;
    logic [3:0]         candidate;
    logic [3:0][7:0]    want;
    logic [3:0]         held;
    logic [3:0][167:0]  bus;
    logic [7:0]         slot_req;
    logic [7:0]         slot_replay;
    logic [7:0][1:0]    slot_port;
    logic [7:0]         slot_stop;
    logic [7:0][3:0]    select;
    logic [7:0]         slot_grant;
    logic [7:0]         slot_grant_replay;
    logic [7:0][1:0]    slot_grant_port;
    logic               starved;
    logic               stop;

    assign stop = |slot_stop | starved;

    for (genvar p = 0; p < 4; p++) begin : g_port
        logic         rsp_valid;
        logic         rsp_write;
        logic [5:0]   rsp_id;
        logic [127:0] rsp_data;
        logic         rsp_err;

        rpc_port u_port (
            .clk            (clk),
            .rst_n          (rst_n),
            .req_valid      (req_valid[p]),
            .req_ready      (req_ready[p]),
            .req_write      (req_write[p]),
            .req_addr       (req_addr[p]),
            .req_wdata      (req_wdata[p]),
            .req_id         (req_id[p]),
            .open           (cache_ready & ~stop),
            .lost           (lost[p]),
            .candidate      (candidate[p]),
            .want           (want[p]),
            .held           (held[p]),
            .bus            (bus[p]),
            .response       (137'd0),
            .rsp_valid      (rsp_valid),
            .rsp_write      (rsp_write),
            .rsp_id         (rsp_id),
            .rsp_data       (rsp_data),
            .rsp_err        (rsp_err)
        );
    end

    rpc_arbiter u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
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

    // Model state
    int          cycle;
    int          errors;
    int          grants;
    int          slot_grants;
    int          replay_grants;
    int          starve_cycles;
    int          max_wait;
    bit [3:0]    pending;
    bit [3:0]    pending_granted;
    int          pending_since [4];
    logic [167:0] pending_word [4];
    logic [2:0]  pending_bank [4];
    bit [3:0]    accept_now;
    bit [3:0]    cand_now;
    logic [7:0]  slot_req_s;
    logic [7:0]  slot_replay_s;
    logic [7:0][1:0] slot_port_s;
    logic [7:0]  slot_stop_s;
    int          wait_model [8];
    bit          model_ready [4];
    bit          stop_model;
    int          hot_bank;

    task automatic fail(input string what);
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Drive after each edge
    task automatic drive();
        for (int p = 0; p < 4; p++) begin
            if (!req_valid[p] || accept_now[p]) begin
                req_valid[p] = ($urandom % 100) < 70;
                req_write[p] = $urandom;
                req_addr[p]  = {$urandom, $urandom};
                if (($urandom % 100) < 50) req_addr[p][8:6] = 3'(hot_bank);
                req_wdata[p] = {$urandom, $urandom, $urandom, $urandom};
                req_id[p]    = $urandom;
            end
        end
        for (int b = 0; b < 8; b++) begin
            if (($urandom % 100) < 30) begin
                slot_req[b]    = ($urandom % 100) < 60;
                slot_replay[b] = ($urandom % 100) < 50;
                slot_port[b]   = $urandom;
            end
            slot_stop[b] = ($urandom % 1000) < 5;
        end
        if (($urandom % 64) == 0) hot_bank = $urandom % 8;
    endtask

    // Sample before each edge: what the edge will do
    always @(negedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                accept_now[p] = req_valid[p] & req_ready[p];
                cand_now[p]   = (pending[p] & ~pending_granted[p]) | accept_now[p];
                if (accept_now[p]) begin
                    if (pending[p] & ~pending_granted[p]) fail($sformatf("port %0d accepted while holding", p));
                    pending[p]         = 1'b1;
                    pending_granted[p] = 1'b0;
                    pending_since[p]   = cycle + 1;
                    pending_word[p]    = {req_write[p], req_addr[p][39:9], req_addr[p][5:4], req_id[p], req_wdata[p]};
                    pending_bank[p]    = req_addr[p][8:6];
                end
            end
            slot_req_s    = slot_req;
            slot_replay_s = slot_replay;
            slot_port_s   = slot_port;
            slot_stop_s   = slot_stop;
        end
    end

    // Check after each edge
    always @(posedge clk) begin
        #0.1;
        cycle++;
        if (rst_n) begin
            check_grants();
            check_ready();
            check_slots();
        end
        #0.1;
        drive();
    end

    task automatic check_grants();
        for (int p = 0; p < 4; p++) begin
            int count;
            count = 0;
            for (int b = 0; b < 8; b++) begin
                if (select[b][p]) begin
                    count++;
                    if (!(pending[p] & ~pending_granted[p])) fail($sformatf("grant of port %0d without request", p));
                    else if (pending_bank[p] != 3'(b)) fail($sformatf("port %0d granted to bank %0d, wants %0d", p, b, pending_bank[p]));
                    else if (bus[p] != pending_word[p]) fail($sformatf("port %0d bus word differs", p));
                    pending_granted[p] = 1'b1;
                    grants++;
                    if (cycle - pending_since[p] > max_wait) max_wait = cycle - pending_since[p];
                end
            end
            if (count > 1) fail($sformatf("port %0d granted twice", p));
            if (pending[p] & ~pending_granted[p] & (cycle - pending_since[p] > 3)) fail($sformatf("port %0d waits more than 3 cycles", p));
        end
    endtask

    task automatic check_slots();
        bit [3:0] port_replayed;
        bit [3:0] port_asked;
        int       lowest [4];
        port_replayed = '0;
        port_asked = '0;

        // Lowest bank asking for a replay to each port, before any blocking
        for (int b = 7; b >= 0; b--) begin
            if (slot_req_s[b] & slot_replay_s[b]) begin
                port_asked[slot_port_s[b]] = 1'b1;
                lowest[slot_port_s[b]] = b;
            end
        end

        for (int b = 0; b < 8; b++) begin
            bit bank_granted;
            bank_granted = |select[b];
            if (slot_grant[b] & bank_granted) fail($sformatf("slot and port grant to bank %0d", b));
            if (slot_grant[b] & ~slot_req_s[b]) fail($sformatf("slot grant to bank %0d without request", b));
            if (slot_req_s[b] & ~slot_replay_s[b] & ~bank_granted & ~slot_grant[b]) fail($sformatf("bank %0d not given a free slot", b));
            if (slot_grant_replay[b]) begin
                if (~slot_replay_s[b] | (slot_grant_port[b] != slot_port_s[b])) fail($sformatf("bank %0d replay grant fields", b));
                if (cand_now[slot_grant_port[b]]) fail($sformatf("replay to busy port %0d", slot_grant_port[b]));
                if (lowest[slot_grant_port[b]] != b) fail($sformatf("replay of bank %0d granted over lower bank %0d", b, lowest[slot_grant_port[b]]));
                if (port_replayed[slot_grant_port[b]]) fail($sformatf("two replays to port %0d", slot_grant_port[b]));
                port_replayed[slot_grant_port[b]] = 1'b1;
                replay_grants++;
            end
            if (slot_grant[b]) slot_grants++;
            if (slot_grant[b] & slot_replay_s[b] & ~slot_grant_replay[b]) fail($sformatf("replay request of bank %0d granted as plain", b));
        end

        // The lowest bank is granted unless its bank or its port has a candidate
        for (int p = 0; p < 4; p++) begin
            if (port_asked[p] & ~|select[lowest[p]] & ~cand_now[p] & ~slot_grant_replay[lowest[p]]) begin
                fail($sformatf("lowest replay bank %0d for port %0d not granted", lowest[p], p));
            end
        end

        // Wait counters
        stop_model = 1'b0;
        for (int b = 0; b < 8; b++) begin
            if (~slot_req_s[b] | slot_grant[b]) wait_model[b] = 0;
            else if (wait_model[b] < 16) wait_model[b]++;
            if (wait_model[b] == 16) stop_model = 1'b1;
        end
    endtask

    // Ready register: loaded low by a stop seen before the edge, or by a held request
    task automatic check_ready();
        for (int p = 0; p < 4; p++) begin
            model_ready[p] = cache_ready & ~stop_model & ~(|slot_stop_s) & ~(pending[p] & ~pending_granted[p]);
            if (req_ready[p] != model_ready[p]) fail($sformatf("port %0d ready %0b, model %0b", p, req_ready[p], model_ready[p]));
        end
        if (stop_model) starve_cycles++;
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        max_wait = 0;
        hot_bank = 0;
        pending = '0;
        pending_granted = '0;
        stop_model = 1'b0;
        for (int b = 0; b < 8; b++) wait_model[b] = 0;
        req_valid = '0;
        slot_req = '0;
        slot_replay = '0;
        slot_port = '0;
        slot_stop = '0;
        cache_ready = 1'b1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.5 rst_n = 1'b1;
        repeat (20000) @(posedge clk);
        $display("grants %0d, slot grants %0d, replay grants %0d, cycles under starvation stop %0d, longest wait %0d",
                 grants, slot_grants, replay_grants, starve_cycles, max_wait);
        if (errors == 0 && grants > 1000 && replay_grants > 100 && starve_cycles > 0 && max_wait == 3) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
