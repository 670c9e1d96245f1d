// ===========================================================================
// rpc_sequencer.sv : bank power sequencer, drain, flush and BIST control
// ===========================================================================

module rpc_sequencer (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             pwr_off_req,
    input  logic             pwr_bank_good,
    output logic             pwr_off_ack,

    input  logic             bist_start,
    input  logic [2:0]       bist_start_bank,
    input  logic             ports_quiet,

    input  logic [7:0]       sts_idle,
    input  logic [7:0]       sts_walk_done,
    input  logic [7:0]       sts_flush_done,
    input  logic [7:0]       sts_bist_done,
    input  logic [7:0][11:0] sts_bist_fail,

    output logic [2:0]       state,
    output logic             ready,
    output logic             bist_ready,
    output logic             hint_discard,
    output logic             clamp,
    output logic             clock_enable,
    output logic             bank_rst_n,
    output logic [7:0]       ctl_walk,
    output logic [7:0]       ctl_flush,
    output logic [7:0]       ctl_bist,

    output logic             bist_active,
    output logic [2:0]       bist_bank,
    output logic             result_valid,
    output logic [11:0]      result_fail
);

    localparam logic [2:0] OFF        = 3'd0;
    localparam logic [2:0] BANK_RESET = 3'd1;
    localparam logic [2:0] WALK       = 3'd2;
    localparam logic [2:0] READY      = 3'd3;
    localparam logic [2:0] DRAIN      = 3'd4;
    localparam logic [2:0] FLUSH      = 3'd5;
    localparam logic [2:0] BIST       = 3'd6;

    logic        off_req;
    logic        bank_good;
    logic [2:0]  state_q;
    logic [2:0]  state_next;
    logic [4:0]  count_q;
    logic        settled;
    logic        quiet;
    logic [7:0]  target_q;
    logic        bist_q;
    logic [2:0]  bist_bank_q;
    logic        clamp_q;
    logic        clock_enable_q;
    logic        bank_rst_n_q;
    logic        ack_q;
    logic [7:0]  walk_q;
    logic [7:0]  flush_q;
    logic [7:0]  march_q;
    logic        idle_q;
    logic        walk_done_q;
    logic        flush_done_q;
    logic        march_done_q;
    logic [11:0] target_fail;
    logic [11:0] fail_q;
    logic        power_up;
    logic        start_walk;
    logic        start_drain;
    logic        start_flush;
    logic        start_march;
    logic        power_off;
    logic        end_walk;

    // Handshake inputs are asynchronous
    rpc_sync u_sync_off_req (
        .clk (clk),
        .d   (pwr_off_req),
        .q   (off_req)
    );

    rpc_sync u_sync_bank_good (
        .clk (clk),
        .d   (pwr_bank_good),
        .q   (bank_good)
    );

    // Bank status, registered once
    always_ff @(posedge clk) begin
        idle_q       <= &sts_idle;
        walk_done_q  <= &(sts_walk_done | ~target_q);
        flush_done_q <= &(sts_flush_done | ~target_q);
        march_done_q <= &(sts_bist_done | ~target_q);
    end

    always_comb begin
        target_fail = '0;
        for (int b = 0; b < 8; b++) begin
            target_fail = target_fail | (sts_bist_fail[b] & {12{target_q[b]}});
        end
    end

    always_ff @(posedge clk) begin
        if (state_q == BIST) begin
            fail_q <= target_fail;
        end
    end

    assign settled = count_q >= 5'd2;
    assign quiet   = ports_quiet & idle_q;

    // Next state
    always_comb begin
        state_next = state_q;
        case (state_q)
            OFF: begin
                if (~off_req & bank_good) state_next = BANK_RESET;
            end
            BANK_RESET: begin
                if (count_q == 5'd17) state_next = WALK;
            end
            WALK: begin
                if (settled & walk_done_q) state_next = READY;
            end
            READY: begin
                if (off_req | bist_start) state_next = DRAIN;
            end
            DRAIN: begin
                if (quiet & (count_q == 5'd3)) state_next = FLUSH;
            end
            FLUSH: begin
                if (settled & flush_done_q) state_next = bist_q ? BIST : OFF;
            end
            BIST: begin
                if (settled & march_done_q) state_next = WALK;
            end
            default: begin
                state_next = OFF;
            end
        endcase
    end

    assign power_up    = (state_q == OFF) & (state_next == BANK_RESET);
    assign start_walk  = (state_q != WALK) & (state_next == WALK);
    assign end_walk    = (state_q == WALK) & (state_next == READY);
    assign start_drain = (state_q == READY) & (state_next == DRAIN);
    assign start_flush = (state_q == DRAIN) & (state_next == FLUSH);
    assign start_march = (state_q == FLUSH) & (state_next == BIST);
    assign power_off   = (state_q == FLUSH) & (state_next == OFF);

    // State and cycle counter
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= OFF;
            count_q <= '0;
        end else begin
            state_q <= state_next;
            if (state_next != state_q) begin
                count_q <= '0;
            end else if ((state_q == DRAIN) & ~quiet) begin
                count_q <= '0;
            end else if (~&count_q) begin
                count_q <= count_q + 5'd1;
            end
        end
    end

    // Targets and BIST run
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            target_q <= '1;
            bist_q   <= 1'b0;
        end else if (power_up) begin
            target_q <= '1;
            bist_q   <= 1'b0;
        end else if (start_drain) begin
            target_q <= off_req ? 8'hff : 8'b1 << bist_start_bank;
            bist_q   <= ~off_req;
        end else if (end_walk) begin
            bist_q   <= 1'b0;
        end
    end

    // Loaded only at a taken start, when the ring holds the command still
    always_ff @(posedge clk) begin
        if (start_drain & ~off_req) begin
            bist_bank_q <= bist_start_bank;
        end
    end

    // Clamps, clocks, bank reset and acknowledge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clamp_q        <= 1'b1;
            clock_enable_q <= 1'b0;
            bank_rst_n_q   <= 1'b0;
            ack_q          <= 1'b1;
        end else begin
            if (power_up) clock_enable_q <= 1'b1;
            if (power_off) clock_enable_q <= 1'b0;
            if ((state_q == BANK_RESET) & (count_q == 5'd15)) bank_rst_n_q <= 1'b1;
            if (power_off) bank_rst_n_q <= 1'b0;
            if ((state_q == BANK_RESET) & start_walk) clamp_q <= 1'b0;
            if (power_off) clamp_q <= 1'b1;
            ack_q <= (state_q == OFF) & (state_next == OFF);
        end
    end

    // Command pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_q  <= '0;
            flush_q <= '0;
            march_q <= '0;
        end else begin
            walk_q  <= target_q & {8{start_walk}};
            flush_q <= target_q & {8{start_flush}};
            march_q <= target_q & {8{start_march}};
        end
    end

    assign state        = state_q;
    assign ready        = state_q == READY;
    assign bist_ready   = (state_q == READY) & ~off_req;
    assign hint_discard = (state_q == OFF) | (state_q == BANK_RESET) | ((state_q == WALK) & ~bist_q);
    assign clamp        = clamp_q;
    assign clock_enable = clock_enable_q;
    assign bank_rst_n   = bank_rst_n_q;
    assign pwr_off_ack  = ack_q;
    assign ctl_walk     = walk_q;
    assign ctl_flush    = flush_q;
    assign ctl_bist     = march_q;
    assign bist_active  = bist_q;
    assign bist_bank    = bist_bank_q;
    assign result_valid = (state_q == BIST) & (state_next == WALK);
    assign result_fail  = fail_q;

endmodule
