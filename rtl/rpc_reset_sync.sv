// ===========================================================================
// rpc_reset_sync.sv : reset synchronizer with asynchronous assertion
// ===========================================================================

module rpc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1_q;
    logic stage2_q;

    // Kept, because synthesis would merge two synchronizers of one pin that
    // are placed at opposite edges of the die for their own loads.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // The pin itself in test mode, so the tester controls every reset
    assign rst_sync_n = test_mode ? rst_n : stage2_q;

endmodule
