// ===========================================================================
// rpc_arbiter.sv : west arbiter for port requests and maintenance slots
// ===========================================================================

module rpc_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      candidate,
    input  logic [3:0][7:0] want,
    output logic [3:0]      lost,

    input  logic [7:0]      slot_req,
    input  logic [7:0]      slot_replay,
    input  logic [7:0][1:0] slot_port,

    output logic [7:0][3:0] select,
    output logic [7:0]      slot_grant,
    output logic [7:0]      slot_grant_replay,
    output logic [7:0][1:0] slot_grant_port,
    output logic            starved
);

    logic [7:0][3:0] wants;
    logic [7:0][3:0] grant;
    logic [7:0][3:0] bank_lost;
    logic [7:0]      bank_wanted;
    logic [7:0]      replay_first;
    logic [7:0]      port_busy;
    logic [7:0]      replay_win;
    logic [7:0]      slot_win;
    logic [7:0][3:0] select_q;
    logic [7:0]      slot_grant_q;
    logic [7:0]      slot_replay_q;
    logic [7:0][1:0] slot_port_q;
    logic [7:0]      slot_req_q;
    logic [7:0][4:0] wait_q;
    logic [7:0][4:0] wait_now;
    logic [7:0]      wait_full;

    // Port candidates per bank
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int p = 0; p < 4; p++) begin
                wants[b][p] = want[p][b];
            end
            bank_wanted[b] = |wants[b];
        end
    end

    // Round-robin grant per bank
    for (genvar b = 0; b < 8; b++) begin : g_bank
        rpc_round_robin #(
            .N (4)
        ) u_pick (
            .clk     (clk),
            .rst_n   (rst_n),
            .request (wants[b]),
            .advance (bank_wanted[b]),
            .grant   (grant[b]),
            .lost    (bank_lost[b])
        );
    end

    // A port wants one bank at most, so it lost when it lost at any bank
    always_comb begin
        lost = '0;
        for (int b = 0; b < 8; b++) begin
            lost = lost | bank_lost[b];
        end
    end

    // Lowest bank asking for a replay to each port
    // This choice reads the bank outputs alone, so that no request pin
    // reaches it. A lowest bank that is blocked below simply waits.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            replay_first[b] = slot_req[b] & slot_replay[b];
            for (int k = 0; k < b; k++) begin
                replay_first[b] = replay_first[b] & ~(slot_req[k] & slot_replay[k] & (slot_port[k] == slot_port[b]));
            end
        end
    end

    // Slots only in cycles with no port candidate for the bank, replays
    // only when the port has no candidate either
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            port_busy[b]  = candidate[slot_port[b]];
            replay_win[b] = replay_first[b] & ~bank_wanted[b] & ~port_busy[b];
            slot_win[b]   = (slot_req[b] & ~slot_replay[b] & ~bank_wanted[b]) | replay_win[b];
        end
    end

    // Bank select and slot registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_q      <= '0;
            slot_grant_q  <= '0;
            slot_replay_q <= '0;
        end else begin
            select_q      <= grant;
            slot_grant_q  <= slot_win;
            slot_replay_q <= replay_win;
        end
    end

    // The bank reads the port only with a replay grant, so it is loaded at
    // every edge and no request pin reaches it.
    always_ff @(posedge clk) begin
        slot_port_q <= slot_port;
    end

    assign select            = select_q;
    assign slot_grant        = slot_grant_q;
    assign slot_grant_replay = slot_replay_q;
    assign slot_grant_port   = slot_port_q;

    // Slot wait counters, stopping at 16
    // This cycle's grant depends on the request pins, so the counter register
    // runs one cycle behind, with that cycle's slot request, and the count is
    // completed from the slot grant register, which holds the grant of the
    // cycle before. No request pin reaches it, and the count is exact.
    for (genvar b = 0; b < 8; b++) begin : g_wait
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_req_q[b] <= 1'b0;
                wait_q[b]     <= '0;
            end else begin
                slot_req_q[b] <= slot_req[b];
                wait_q[b]     <= wait_now[b];
            end
        end

        always_comb begin
            if (~slot_req_q[b] | slot_grant_q[b]) begin
                wait_now[b] = '0;
            end else if (wait_q[b][4]) begin
                wait_now[b] = wait_q[b];
            end else begin
                wait_now[b] = wait_q[b] + 5'd1;
            end
        end

        assign wait_full[b] = wait_now[b][4];
    end

    assign starved = |wait_full;

endmodule
