// ===========================================================================
// rpc_axi_master.sv : AXI4 master for line fills and write-backs
// ===========================================================================

module rpc_axi_master (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              rst_pin_n,
    input  logic              test_mode,

    input  logic [7:0]        miss_valid,
    output logic [7:0]        miss_ready,
    input  logic [7:0][24:0]  miss_tag,
    input  logic [7:0][5:0]   miss_set,
    input  logic [7:0][1:0]   miss_stage,

    output logic [7:0]        fill_valid,
    output logic [1:0]        fill_stage,
    output logic [127:0]      fill_data,
    output logic              fill_poison,
    output logic              fill_last,

    input  logic [7:0]        wb_valid,
    output logic [7:0]        wb_ready,
    input  logic [7:0][24:0]  wb_tag,
    input  logic [7:0][5:0]   wb_set,
    input  logic [7:0][1:0]   wb_stage,
    input  logic [7:0]        wb_data_valid,
    output logic [7:0]        wb_data_ready,
    input  logic [7:0][127:0] wb_data,
    input  logic [7:0]        wb_poison,
    input  logic [7:0]        wb_last,
    output logic [7:0]        wb_done,
    output logic [1:0]        wb_done_stage,

    output logic              read_error,
    output logic              write_error,

    output logic              m_axi_awvalid,
    input  logic              m_axi_awready,
    output logic [4:0]        m_axi_awid,
    output logic [39:0]       m_axi_awaddr,
    output logic              m_axi_wvalid,
    input  logic              m_axi_wready,
    output logic [127:0]      m_axi_wdata,
    output logic              m_axi_wlast,
    output logic              m_axi_wuser,
    input  logic              m_axi_bvalid,
    output logic              m_axi_bready,
    input  logic [4:0]        m_axi_bid,
    input  logic [1:0]        m_axi_bresp,
    output logic              m_axi_arvalid,
    input  logic              m_axi_arready,
    output logic [4:0]        m_axi_arid,
    output logic [39:0]       m_axi_araddr,
    input  logic              m_axi_rvalid,
    output logic              m_axi_rready,
    input  logic [4:0]        m_axi_rid,
    input  logic [127:0]      m_axi_rdata,
    input  logic [1:0]        m_axi_rresp,
    input  logic              m_axi_rlast,
    input  logic              m_axi_ruser
);

    // -----------------------------------------------------------------------
    // Output gate reset
    // -----------------------------------------------------------------------

    // The valid and ready outputs fall as soon as rst_n is asserted. Their
    // gate has a synchronizer of its own beside the east pins, because the
    // core one is at the west edge. The two release at the same edge or one
    // apart, and every gated register is still low at either.
    logic gate_rst_n;
    logic ar_valid_pin_q;
    logic aw_valid_pin_q;
    logic out_valid_pin_q;
    logic open_pin_q;

    rpc_reset_sync u_reset (
        .clk        (clk),
        .rst_n      (rst_pin_n),
        .test_mode  (test_mode),
        .rst_sync_n (gate_rst_n)
    );

    // -----------------------------------------------------------------------
    // Reads
    // -----------------------------------------------------------------------

    logic [7:0]  miss_pick;
    logic [7:0]  miss_ready_q;
    logic        read_choose;
    logic        read_take;
    logic [2:0]  read_bank;
    logic [24:0] read_tag;
    logic [5:0]  read_set;
    logic [1:0]  read_stage;
    logic        ar_valid_q;
    logic [4:0]  ar_id_q;
    logic [33:0] ar_line_q;

    assign read_choose = (~ar_valid_q | m_axi_arready) & ~|miss_ready_q & |miss_valid;
    assign read_take   = |(miss_ready_q & miss_valid);

    rpc_round_robin #(
        .N (8)
    ) u_read_pick (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (miss_valid),
        .advance (read_choose),
        .grant   (miss_pick),
        .lost    ()
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_ready_q <= '0;
        end else begin
            miss_ready_q <= miss_pick & {8{read_choose}};
        end
    end

    // Fields of the bank whose ready is high
    always_comb begin
        read_bank  = '0;
        read_tag   = '0;
        read_set   = '0;
        read_stage = '0;
        for (int b = 0; b < 8; b++) begin
            read_bank  = read_bank | (3'(b) & {3{miss_ready_q[b]}});
            read_tag   = read_tag | (miss_tag[b] & {25{miss_ready_q[b]}});
            read_set   = read_set | (miss_set[b] & {6{miss_ready_q[b]}});
            read_stage = read_stage | (miss_stage[b] & {2{miss_ready_q[b]}});
        end
    end

    // AR register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid_q <= 1'b0;
        end else if (read_take) begin
            ar_valid_q <= 1'b1;
        end else if (m_axi_arready) begin
            ar_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_take) begin
            ar_id_q   <= {read_bank, read_stage};
            ar_line_q <= {read_tag, read_set, read_bank};
        end
    end

    assign miss_ready    = miss_ready_q;
    assign m_axi_arvalid = ar_valid_pin_q & gate_rst_n;
    assign m_axi_arid    = ar_id_q;
    assign m_axi_araddr  = {ar_line_q, 6'd0};

    // -----------------------------------------------------------------------
    // Fills and write responses
    // -----------------------------------------------------------------------

    logic         open_q;
    logic         r_take;
    logic         b_take;
    logic [7:0]   fill_valid_q;
    logic [1:0]   fill_stage_q;
    logic [127:0] fill_data_q;
    logic         fill_poison_q;
    logic         fill_last_q;
    logic         read_error_q;
    logic [7:0]   wb_done_q;
    logic [1:0]   wb_done_stage_q;
    logic         write_error_q;

    assign r_take = m_axi_rvalid & open_q;
    assign b_take = m_axi_bvalid & open_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_q        <= 1'b0;
            fill_valid_q  <= '0;
            read_error_q  <= 1'b0;
            wb_done_q     <= '0;
            write_error_q <= 1'b0;
        end else begin
            open_q        <= 1'b1;
            fill_valid_q  <= (8'b1 << m_axi_rid[4:2]) & {8{r_take}};
            read_error_q  <= r_take & |m_axi_rresp;
            wb_done_q     <= (8'b1 << m_axi_bid[4:2]) & {8{b_take}};
            write_error_q <= b_take & |m_axi_bresp;
        end
    end

    always_ff @(posedge clk) begin
        if (r_take) begin
            fill_stage_q  <= m_axi_rid[1:0];
            fill_data_q   <= m_axi_rdata;
            fill_poison_q <= m_axi_ruser | |m_axi_rresp;
            fill_last_q   <= m_axi_rlast;
        end
    end

    always_ff @(posedge clk) begin
        if (b_take) begin
            wb_done_stage_q <= m_axi_bid[1:0];
        end
    end

    assign m_axi_rready  = open_pin_q & gate_rst_n;
    assign m_axi_bready  = open_pin_q & gate_rst_n;
    assign fill_valid    = fill_valid_q;
    assign fill_stage    = fill_stage_q;
    assign fill_data     = fill_data_q;
    assign fill_poison   = fill_poison_q;
    assign fill_last     = fill_last_q;
    assign wb_done       = wb_done_q;
    assign wb_done_stage = wb_done_stage_q;
    assign read_error    = read_error_q;
    assign write_error   = write_error_q;

    // -----------------------------------------------------------------------
    // Write bursts, one at a time
    // -----------------------------------------------------------------------

    logic [7:0]  wb_pick;
    logic [7:0]  wb_ready_q;
    logic [7:0]  write_bank_q;
    logic        burst_data_q;
    logic        write_choose;
    logic        address_take;
    logic [2:0]  write_bank;
    logic [24:0] write_tag;
    logic [5:0]  write_set;
    logic [1:0]  write_stage;
    logic        aw_valid_q;
    logic [4:0]  aw_id_q;
    logic [33:0] aw_line_q;

    assign write_choose = ~burst_data_q & ~|wb_ready_q & ~aw_valid_q & |wb_valid;
    assign address_take = |(wb_ready_q & wb_valid);

    rpc_round_robin #(
        .N (8)
    ) u_write_pick (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (wb_valid),
        .advance (write_choose),
        .grant   (wb_pick),
        .lost    ()
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wb_ready_q <= '0;
        end else begin
            wb_ready_q <= wb_pick & {8{write_choose}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_bank_q <= '0;
        end else if (write_choose) begin
            write_bank_q <= wb_pick;
        end
    end

    always_comb begin
        write_bank  = '0;
        write_tag   = '0;
        write_set   = '0;
        write_stage = '0;
        for (int b = 0; b < 8; b++) begin
            write_bank  = write_bank | (3'(b) & {3{wb_ready_q[b]}});
            write_tag   = write_tag | (wb_tag[b] & {25{wb_ready_q[b]}});
            write_set   = write_set | (wb_set[b] & {6{wb_ready_q[b]}});
            write_stage = write_stage | (wb_stage[b] & {2{wb_ready_q[b]}});
        end
    end

    // AW register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_valid_q <= 1'b0;
        end else if (address_take) begin
            aw_valid_q <= 1'b1;
        end else if (m_axi_awready) begin
            aw_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (address_take) begin
            aw_id_q   <= {write_bank, write_stage};
            aw_line_q <= {write_tag, write_set, write_bank};
        end
    end

    assign wb_ready      = wb_ready_q;
    assign m_axi_awvalid = aw_valid_pin_q & gate_rst_n;
    assign m_axi_awid    = aw_id_q;
    assign m_axi_awaddr  = {aw_line_q, 6'd0};

    // W beats through an output register and one skid register
    logic [7:0]   wb_data_ready_q;
    logic [129:0] beat;
    logic         beat_take;
    logic         beat_last;
    logic         out_valid_q;
    logic [129:0] out_beat_q;
    logic         skid_valid_q;
    logic [129:0] skid_beat_q;
    logic         out_free;
    logic         out_valid_next;
    logic         skid_valid_next;
    logic         data_phase_next;

    always_comb begin
        beat = '0;
        for (int b = 0; b < 8; b++) begin
            beat = beat | ({wb_poison[b], wb_last[b], wb_data[b]} & {130{write_bank_q[b]}});
        end
    end

    assign beat_take = |(wb_data_ready_q & wb_data_valid);
    assign beat_last = beat_take & beat[128];
    assign out_free  = ~out_valid_q | m_axi_wready;

    assign out_valid_next  = out_free ? (skid_valid_q | beat_take) : 1'b1;
    assign skid_valid_next = out_free ? (skid_valid_q & beat_take) : (skid_valid_q | beat_take);
    assign data_phase_next = (burst_data_q & ~beat_last) | address_take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_data_q    <= 1'b0;
            out_valid_q     <= 1'b0;
            skid_valid_q    <= 1'b0;
            wb_data_ready_q <= '0;
        end else begin
            burst_data_q    <= data_phase_next;
            out_valid_q     <= out_valid_next;
            skid_valid_q    <= skid_valid_next;
            wb_data_ready_q <= write_bank_q & {8{data_phase_next & ~(out_valid_next & skid_valid_next)}};
        end
    end

    always_ff @(posedge clk) begin
        if (out_free & (skid_valid_q | beat_take)) begin
            out_beat_q <= skid_valid_q ? skid_beat_q : beat;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_take & (skid_valid_q | ~out_free)) begin
            skid_beat_q <= beat;
        end
    end

    assign wb_data_ready = wb_data_ready_q;
    assign m_axi_wvalid  = out_valid_pin_q & gate_rst_n;
    assign m_axi_wdata   = out_beat_q[127:0];
    assign m_axi_wlast   = out_beat_q[128];
    assign m_axi_wuser   = out_beat_q[129];

    // -----------------------------------------------------------------------
    // Pin registers
    // -----------------------------------------------------------------------

    // Copies of the valid and open registers that drive only the output
    // gates, so that they sit at the east pins with the gate synchronizer
    // while the originals stay with the logic that reads them. Kept, because
    // synthesis would merge each copy with its original.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid_pin_q  <= 1'b0;
            aw_valid_pin_q  <= 1'b0;
            out_valid_pin_q <= 1'b0;
            open_pin_q      <= 1'b0;
        end else begin
            ar_valid_pin_q  <= read_take | (ar_valid_q & ~m_axi_arready);
            aw_valid_pin_q  <= address_take | (aw_valid_q & ~m_axi_awready);
            out_valid_pin_q <= out_valid_next;
            open_pin_q      <= 1'b1;
        end
    end

endmodule
