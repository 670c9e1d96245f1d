// ===========================================================================
// rpc_core_link.sv : core end of the ring transfer, error records
// ===========================================================================

module rpc_core_link (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             request_toggle,
    input  logic [15:0]      command,
    output logic             acknowledge_toggle,
    output logic [91:0]      snapshot,

    input  logic [2:0]       state,
    input  logic             off_ack,
    input  logic             bist_ready,
    input  logic             bist_active,
    input  logic [2:0]       bist_bank,
    input  logic             result_valid,
    input  logic [11:0]      result_fail,
    output logic             bist_start,
    output logic [2:0]       bist_start_bank,

    input  logic [7:0]       err_valid,
    input  logic [7:0]       err_poison,
    input  logic [7:0][24:0] err_tag,
    input  logic [7:0][5:0]  err_set,
    input  logic [7:0][1:0]  err_beat,
    input  logic [7:0][2:0]  corr,
    input  logic [7:0]       tag_err,
    input  logic [7:0]       inject_done,
    output logic [7:0]       inject_arm,
    output logic [2:0]       inject_kind,
    output logic [4:0]       inject_bit,

    input  logic             axi_read_error,
    input  logic             axi_write_error
);

    logic        request_sync;
    logic        acknowledge_q;
    logic        answer;
    logic [91:0] snapshot_q;
    logic [91:0] snapshot_next;
    logic [91:0] snapshot_reset;

    // Transfer: answered in the cycle the synchronized request differs
    rpc_sync u_sync_request (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    // Follows the request in reset too, so no transfer is left open
    always_ff @(posedge clk) begin
        acknowledge_q <= request_sync;
    end

    assign answer = request_sync ^ acknowledge_q;

    // Command word
    logic [2:0] command_kind;
    logic [2:0] command_inject_bank;
    logic       command_arm;
    logic [2:0] command_bist_bank;
    logic       command_start;
    logic       kind_real;

    assign command_kind        = command[2:0];
    assign command_inject_bank = command[5:3];
    assign command_arm         = command[6];
    assign command_bist_bank   = command[9:7];
    assign command_start       = command[10];
    assign kind_real           = |command_kind;

    assign bist_start      = answer & command_start & bist_ready;
    assign bist_start_bank = command_bist_bank;

    // Error injection, armed until the bank reports the write
    logic [7:0] arm_q;
    logic [2:0] kind_q;
    logic [4:0] bit_q;
    logic       inject_hit;
    logic       arm_now;
    logic       inject_held_q;
    logic       inject_report;

    assign inject_hit    = |(inject_done & arm_q);
    assign arm_now       = answer & command_arm & kind_real & ~|arm_q & ~inject_held_q;
    assign inject_report = inject_held_q | inject_hit | (command_arm & ~kind_real);

    // A command without arm means that the ring no longer holds the arm (a ring
    // reset or a write of arm 0), so the bank is disarmed too. Otherwise the
    // injection would be reported against the next arm that the ring is given.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_q <= '0;
        end else if (arm_now) begin
            arm_q <= 8'b1 << command_inject_bank;
        end else if (inject_hit | (answer & ~command_arm)) begin
            arm_q <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (arm_now) begin
            kind_q <= command_kind;
            bit_q  <= command[15:11];
        end
    end

    // A finished injection is remembered through rst_n, so that its arm clears
    // in the ring and is never sent again
    always_ff @(posedge clk) begin
        if (answer) begin
            inject_held_q <= 1'b0;
        end else if (inject_hit) begin
            inject_held_q <= 1'b1;
        end
    end

    assign inject_arm  = arm_q;
    assign inject_kind = kind_q;
    assign inject_bit  = bit_q;

    // Bank status, registered once
    logic [7:0][2:0] corr_q;
    logic [7:0]      tag_err_q;
    logic            uncorrectable_q;
    logic            poisoned_q;
    logic            address_new_q;
    logic [35:0]     address_new_data_q;
    logic [7:0]      err_first;
    logic [35:0]     err_address;

    assign err_first = err_valid & (~err_valid + 1'b1);

    always_comb begin
        err_address = '0;
        for (int b = 0; b < 8; b++) begin
            err_address = err_address | ({err_tag[b], err_set[b], 3'(b), err_beat[b]} & {36{err_first[b]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_q          <= '0;
            tag_err_q       <= '0;
            uncorrectable_q <= 1'b0;
            poisoned_q      <= 1'b0;
            address_new_q   <= 1'b0;
        end else begin
            corr_q          <= corr;
            tag_err_q       <= tag_err;
            uncorrectable_q <= |(err_valid & ~err_poison);
            poisoned_q      <= |(err_valid & err_poison);
            address_new_q   <= |err_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (|err_valid) begin
            address_new_data_q <= err_address;
        end
    end

    // Records kept until the snapshot that carries them
    logic [4:0]  events_new;
    logic [4:0]  events_q;
    logic        address_held_q;
    logic [35:0] address_q;
    logic [5:0]  corr_sum;
    logic [5:0]  corr_sum_q;
    logic [16:0] corr_total;
    logic [15:0] corr_count;
    logic [15:0] corr_held_q;
    logic        result_held_q;
    logic [2:0]  result_bank_q;
    logic [11:0] result_fail_q;

    assign events_new = {axi_write_error, axi_read_error, |tag_err_q, poisoned_q, uncorrectable_q};

    always_comb begin
        corr_sum = '0;
        for (int b = 0; b < 8; b++) begin
            corr_sum = corr_sum + {3'd0, corr_q[b]};
        end
    end

    // The banks' counts are summed one cycle ahead of the saturating add
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_sum_q <= '0;
        end else begin
            corr_sum_q <= corr_sum;
        end
    end

    assign corr_total = {1'b0, corr_held_q} + {11'd0, corr_sum_q};
    assign corr_count = corr_total[16] ? 16'hffff : corr_total[15:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events_q       <= '0;
            address_held_q <= 1'b0;
            corr_held_q    <= '0;
            result_held_q  <= 1'b0;
        end else if (answer) begin
            events_q       <= '0;
            address_held_q <= 1'b0;
            corr_held_q    <= '0;
            result_held_q  <= 1'b0;
        end else begin
            events_q <= events_q | events_new;
            if (address_new_q) address_held_q <= 1'b1;
            if (|corr_sum_q) corr_held_q <= corr_count;
            if (result_valid) result_held_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (address_new_q) begin
            address_q <= address_new_data_q;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            result_bank_q <= bist_bank;
            result_fail_q <= result_fail;
        end
    end

    // Snapshot word
    assign snapshot_next = {
        inject_report,
        command_start & bist_ready,
        result_valid ? result_fail : result_fail_q,
        result_valid ? bist_bank : result_bank_q,
        result_valid | result_held_q,
        bist_bank,
        bist_active,
        tag_err_q,
        corr_count,
        address_new_q ? address_new_data_q : address_q,
        address_new_q | address_held_q,
        events_q | events_new,
        off_ack,
        state
    };

    // In reset: the off state, and every command discarded
    assign snapshot_reset = {command_arm, command_start, 86'd0, 1'b1, 3'd0};

    always_ff @(posedge clk) begin
        if (answer) begin
            snapshot_q <= rst_n ? snapshot_next : snapshot_reset;
        end
    end

    assign acknowledge_toggle = acknowledge_q;
    assign snapshot           = snapshot_q;

endmodule
