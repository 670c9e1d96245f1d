// ===========================================================================
// rpc_arbiter.sv : west arbiter for port requests and maintenance slots
// ===========================================================================

module rpc_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      candidate,
    input  logic [3:0][2:0] candidate_bank,
    output logic [3:0]      granted,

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
    logic [7:0]      bank_wanted;
    logic [3:0][7:0] replay_ask;
    logic [3:0][7:0] replay_win;
    logic [7:0]      slot_win;
    logic [7:0][3:0] select_q;
    logic [7:0]      slot_grant_q;
    logic [7:0]      slot_replay_q;
    logic [7:0][1:0] slot_port_q;
    logic [7:0][4:0] wait_q;
    logic [7:0]      wait_full;

    // Port candidates per bank
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            for (int p = 0; p < 4; p++) begin
                wants[b][p] = candidate[p] & (candidate_bank[p] == 3'(b));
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
            .grant   (grant[b])
        );
    end

    always_comb begin
        granted = '0;
        for (int b = 0; b < 8; b++) begin
            granted = granted | grant[b];
        end
    end

    // Replays: port idle on every bank, lowest bank first
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            for (int b = 0; b < 8; b++) begin
                replay_ask[p][b] = slot_req[b] & slot_replay[b] & (slot_port[b] == 2'(p)) & ~bank_wanted[b] & ~candidate[p];
            end
            replay_win[p] = replay_ask[p] & (~replay_ask[p] + 1'b1);
        end
    end

    // Slots only in cycles with no port candidate for the bank
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            slot_win[b] = slot_req[b] & ~slot_replay[b] & ~bank_wanted[b];
        end
        for (int p = 0; p < 4; p++) begin
            slot_win = slot_win | replay_win[p];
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
            slot_replay_q <= slot_win & slot_replay;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_slot_port
        always_ff @(posedge clk) begin
            if (slot_win[b]) begin
                slot_port_q[b] <= slot_port[b];
            end
        end
    end

    assign select            = select_q;
    assign slot_grant        = slot_grant_q;
    assign slot_grant_replay = slot_replay_q;
    assign slot_grant_port   = slot_port_q;

    // Slot wait counters, stopping at 16
    for (genvar b = 0; b < 8; b++) begin : g_wait
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wait_q[b] <= '0;
            end else if (~slot_req[b] | slot_win[b]) begin
                wait_q[b] <= '0;
            end else if (~wait_q[b][4]) begin
                wait_q[b] <= wait_q[b] + 5'd1;
            end
        end
        assign wait_full[b] = wait_q[b][4];
    end

    assign starved = |wait_full;

endmodule
