// ===========================================================================
// rpc_round_robin.sv : round-robin pick among N requesters
// ===========================================================================

module rpc_round_robin #(
    parameter int N = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [N-1:0] request,
    input  logic         advance,
    output logic [N-1:0] grant
);

    logic [N-1:0] mask_q;
    logic [N-1:0] masked;
    logic [N-1:0] first_masked;
    logic [N-1:0] first_any;

    // First requester at or after the pointer, else the first of all
    assign masked       = request & mask_q;
    assign first_masked = masked & (~masked + 1'b1);
    assign first_any    = request & (~request + 1'b1);
    assign grant        = (|masked) ? first_masked : first_any;

    // Pointer moves to the requester after the granted one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask_q <= '1;
        end else if (advance) begin
            mask_q <= ~((grant << 1) - 1'b1);
        end
    end

endmodule
