// ===========================================================================
// rpc_ring_regs.sv : ring register file and ring end of the transfer
// ===========================================================================

module rpc_ring_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        acknowledge_toggle,
    input  logic [91:0] snapshot,
    output logic        request_toggle,
    output logic [15:0] command,

    input  logic        access,
    input  logic        access_write,
    input  logic [7:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic [31:0] read_data
);

    localparam logic [31:0] ID_VALUE = 32'h5250_4301;

    // -----------------------------------------------------------------------
    // Transfer
    // -----------------------------------------------------------------------

    logic        acknowledge_sync;
    logic        acknowledge_seen_q;
    logic        arrived;
    logic        launch;
    logic        request_q;
    logic [15:0] command_q;

    rpc_sync u_sync_acknowledge (
        .clk (clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_sync)
    );

    always_ff @(posedge clk) begin
        acknowledge_seen_q <= acknowledge_sync;
    end

    assign arrived = acknowledge_sync ^ acknowledge_seen_q;

    // Next transfer one cycle after an arrival, so its command sees the copies.
    // Request and command have no reset: a ring reset lets the transfer in
    // flight finish with a stable command.
    assign launch = rst_n & ~arrived & (request_q == acknowledge_sync);

    logic       bist_start_q;
    logic [2:0] bist_bank_q;
    logic       inject_arm_q;
    logic [2:0] inject_bank_q;
    logic [2:0] inject_kind_q;
    logic [4:0] inject_bit_q;

    // A new arm goes out only after one command without arm, so that the core
    // drops an injection that it still holds before it takes the new one
    logic bist_written_q;
    logic inject_written_q;
    logic disarm_q;
    logic launch_arm;

    assign launch_arm = inject_arm_q & ~disarm_q;

    always_ff @(posedge clk) begin
        if (launch) begin
            request_q <= ~request_q;
            command_q <= {inject_bit_q, bist_start_q, bist_bank_q, launch_arm, inject_bank_q, inject_kind_q};
        end
    end

    assign request_toggle = request_q;
    assign command        = command_q;

    // Snapshot fields
    logic [2:0]  snap_state;
    logic        snap_off_ack;
    logic [4:0]  snap_events;
    logic        snap_address_valid;
    logic [35:0] snap_address;
    logic [15:0] snap_corr;
    logic [7:0]  snap_tag_err;
    logic        snap_bist_active;
    logic [2:0]  snap_bist_bank;
    logic        snap_result_valid;
    logic [2:0]  snap_result_bank;
    logic [11:0] snap_result_fail;
    logic        snap_bist_taken;
    logic        snap_inject_done;

    assign snap_state         = snapshot[2:0];
    assign snap_off_ack       = snapshot[3];
    assign snap_events        = snapshot[8:4];
    assign snap_address_valid = snapshot[9];
    assign snap_address       = snapshot[45:10];
    assign snap_corr          = snapshot[61:46];
    assign snap_tag_err       = snapshot[69:62];
    assign snap_bist_active   = snapshot[70];
    assign snap_bist_bank     = snapshot[73:71];
    assign snap_result_valid  = snapshot[74];
    assign snap_result_bank   = snapshot[77:75];
    assign snap_result_fail   = snapshot[89:78];
    assign snap_bist_taken    = snapshot[90];
    assign snap_inject_done   = snapshot[91];

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic write_bist_ctrl;
    logic write_err_status;
    logic write_corr;
    logic write_inject;

    assign write_bist_ctrl  = access & access_write & (access_addr == 8'h02);
    assign write_err_status = access & access_write & (access_addr == 8'h03);
    assign write_corr       = access & access_write & (access_addr == 8'h06);
    assign write_inject     = access & access_write & (access_addr == 8'h07);

    // Status copies
    logic [2:0] state_q;
    logic       off_ack_q;
    logic [7:0] tag_err_q;
    logic       bist_active_q;
    logic [2:0] bist_busy_bank_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q          <= '0;
            off_ack_q        <= 1'b0;
            tag_err_q        <= '0;
            bist_active_q    <= 1'b0;
            bist_busy_bank_q <= '0;
        end else if (arrived) begin
            state_q          <= snap_state;
            off_ack_q        <= snap_off_ack;
            tag_err_q        <= snap_tag_err;
            bist_active_q    <= snap_bist_active;
            bist_busy_bank_q <= snap_bist_bank;
        end
    end

    // Error records
    logic [4:0]  err_status_q;
    logic [4:0]  err_clear;
    logic [4:0]  err_set;
    logic [35:0] err_address_q;
    logic [15:0] corr_q;
    logic [15:0] corr_base;
    logic [15:0] corr_add;
    logic [16:0] corr_total;

    assign err_clear = access_wdata[4:0] & {5{write_err_status}};
    assign err_set   = snap_events & {5{arrived}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_status_q <= '0;
        end else if (write_err_status | arrived) begin
            err_status_q <= (err_status_q & ~err_clear) | err_set;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_address_q <= '0;
        end else if (arrived & snap_address_valid) begin
            err_address_q <= snap_address;
        end
    end

    assign corr_base  = write_corr ? 16'd0 : corr_q;
    assign corr_add   = arrived ? snap_corr : 16'd0;
    assign corr_total = {1'b0, corr_base} + {1'b0, corr_add};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            corr_q <= '0;
        end else if (write_corr | arrived) begin
            corr_q <= corr_total[16] ? 16'hffff : corr_total[15:0];
        end
    end

    // Commands, cleared by the snapshot that reports them. The snapshot answers
    // the command launched last, so a register written since that launch keeps
    // its bit. An arm clears only with the answer to a command that carried it,
    // because the core may report an injection that it took before a ring reset.
    logic write_arm_carried;

    assign write_arm_carried = write_inject & access_wdata[8] & (launch ? launch_arm : command_q[6]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_written_q   <= 1'b0;
            inject_written_q <= 1'b0;
            disarm_q         <= 1'b0;
        end else begin
            if (write_bist_ctrl) bist_written_q <= 1'b1;
            else if (launch) bist_written_q <= 1'b0;

            if (write_inject) inject_written_q <= 1'b1;
            else if (launch) inject_written_q <= 1'b0;

            if (write_arm_carried) disarm_q <= 1'b1;
            else if (launch) disarm_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_start_q <= 1'b0;
            bist_bank_q  <= '0;
        end else if (write_bist_ctrl) begin
            bist_start_q <= access_wdata[8];
            bist_bank_q  <= access_wdata[2:0];
        end else if (arrived & snap_bist_taken & ~bist_written_q) begin
            bist_start_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_arm_q  <= 1'b0;
            inject_bank_q <= '0;
            inject_kind_q <= '0;
            inject_bit_q  <= '0;
        end else if (write_inject) begin
            inject_arm_q  <= access_wdata[8];
            inject_bank_q <= access_wdata[6:4];
            inject_kind_q <= access_wdata[2:0];
            inject_bit_q  <= access_wdata[20:16];
        end else if (arrived & snap_inject_done & command_q[6] & ~inject_written_q) begin
            inject_arm_q  <= 1'b0;
        end
    end

    // BIST results; done and failures clear when the bank's start is taken
    logic [7:0]       bist_done_q;
    logic [7:0][11:0] bist_fail_q;

    for (genvar b = 0; b < 8; b++) begin : g_result
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bist_done_q[b] <= 1'b0;
                bist_fail_q[b] <= '0;
            end else if (arrived & snap_result_valid & (snap_result_bank == 3'(b))) begin
                bist_done_q[b] <= 1'b1;
                bist_fail_q[b] <= snap_result_fail;
            end else if (arrived & snap_bist_taken & (command_q[9:7] == 3'(b))) begin
                bist_done_q[b] <= 1'b0;
                bist_fail_q[b] <= '0;
            end
        end
    end

    // Read
    logic [2:0] result_bank;
    logic       result_busy;

    assign result_bank = access_addr[2:0];
    assign result_busy = bist_active_q & (bist_busy_bank_q == result_bank);

    always_comb begin
        read_data = '0;
        case (access_addr)
            8'h00: read_data = ID_VALUE;
            8'h01: read_data = {22'd0, off_ack_q, state_q == 3'd3, 5'd0, state_q};
            8'h02: read_data = {23'd0, bist_start_q, 5'd0, bist_bank_q};
            8'h03: read_data = {27'd0, err_status_q};
            8'h04: read_data = {err_address_q[27:0], 4'd0};
            8'h05: read_data = {24'd0, err_address_q[35:28]};
            8'h06: read_data = {16'd0, corr_q};
            8'h07: read_data = {11'd0, inject_bit_q, 7'd0, inject_arm_q, 1'b0, inject_bank_q, 1'b0, inject_kind_q};
            8'h08: read_data = {24'd0, tag_err_q};
            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
                read_data = {14'd0, result_busy, bist_done_q[result_bank], 4'd0, bist_fail_q[result_bank]};
            end
            default: read_data = '0;
        endcase
    end

endmodule
