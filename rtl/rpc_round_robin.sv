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
    output logic [N-1:0] grant,
    output logic [N-1:0] lost
);

    logic [N-1:0]        pointer_q;
    logic [N-1:0][N-1:0] ahead;
    logic [N-1:0]        beaten;

    // Order from the pointer: ahead[q][p] when q comes before p
    always_comb begin
        for (int q = 0; q < N; q++) begin
            for (int p = 0; p < N; p++) begin
                ahead[q][p] = 1'b0;
                for (int s = 0; s < N; s++) begin
                    if ((q + N - s) % N < (p + N - s) % N) begin
                        ahead[q][p] = ahead[q][p] | pointer_q[s];
                    end
                end
            end
        end
    end

    // First requester at or after the pointer
    // The order comes from the pointer register alone, so a request passes
    // one AND-OR and no carry chain.
    always_comb begin
        for (int p = 0; p < N; p++) begin
            beaten[p] = 1'b0;
            for (int q = 0; q < N; q++) begin
                beaten[p] = beaten[p] | (request[q] & ahead[q][p]);
            end
        end
    end

    assign grant = request & ~beaten;
    assign lost  = request & beaten;

    // One-hot pointer moves to the requester after the granted one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pointer_q <= N'(1);
        end else if (advance & |request) begin
            pointer_q <= {grant[N-2:0], grant[N-1]};
        end
    end

endmodule
