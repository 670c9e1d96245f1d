// ===========================================================================
// rpc_hint_queue.sv : resume hint queue and dispatch to the banks
// ===========================================================================

module rpc_hint_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hint_valid,
    output logic        hint_ready,
    input  logic [33:0] hint_line,

    input  logic        dispatch_open,
    input  logic        discard,

    output logic [7:0]  ctl_hint_valid,
    output logic [24:0] ctl_hint_tag,
    output logic [5:0]  ctl_hint_set,
    input  logic [7:0]  sts_hint_ready
);

    logic [15:0][33:0] entry_q;
    logic [3:0]        write_ptr_q;
    logic [3:0]        read_ptr_q;
    logic [4:0]        count_q;
    logic [4:0]        count_next;
    logic              ready_q;
    logic [7:0]        dispatch_q;
    logic [24:0]       dispatch_tag_q;
    logic [5:0]        dispatch_set_q;
    logic [33:0]       head;
    logic              push;
    logic              filled;
    logic              taken;
    logic              load;
    logic              pop;

    assign push       = hint_valid & ready_q;
    assign head       = entry_q[read_ptr_q];
    assign filled     = |count_q;
    assign taken      = dispatch_open & |(dispatch_q & sts_hint_ready);
    assign load       = dispatch_open & filled & (~|dispatch_q | taken);
    assign pop        = filled & (load | discard);
    assign count_next = count_q + {4'd0, push} - {4'd0, pop};

    // Storage
    for (genvar i = 0; i < 16; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push & (write_ptr_q == 4'(i))) begin
                entry_q[i] <= hint_line;
            end
        end
    end

    // Pointers, count and ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            count_q     <= '0;
            ready_q     <= 1'b0;
        end else begin
            if (push) write_ptr_q <= write_ptr_q + 4'd1;
            if (pop) read_ptr_q <= read_ptr_q + 4'd1;
            count_q <= count_next;
            ready_q <= ~count_next[4];
        end
    end

    // Dispatch register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dispatch_q <= '0;
        end else if (discard) begin
            dispatch_q <= '0;
        end else if (load) begin
            dispatch_q <= 8'b1 << head[2:0];
        end else if (taken) begin
            dispatch_q <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            dispatch_tag_q <= head[33:9];
            dispatch_set_q <= head[8:3];
        end
    end

    assign ctl_hint_valid = dispatch_q & {8{dispatch_open}};
    assign ctl_hint_tag   = dispatch_tag_q;
    assign ctl_hint_set   = dispatch_set_q;
    assign hint_ready     = ready_q & rst_n;

endmodule
