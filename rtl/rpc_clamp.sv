// ===========================================================================
// rpc_clamp.sv : clamp gate for outputs of the switched domain
// ===========================================================================

module rpc_clamp #(
    parameter int WIDTH    = 1,
    parameter bit INACTIVE = 1'b0
) (
    input  logic             clamp,
    input  logic             test_mode,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic force_inactive;

    // Pass in test mode so scan chains through the banks stay whole
    assign force_inactive = clamp & ~test_mode;

    if (INACTIVE) begin : g_or
        assign q = d | {WIDTH{force_inactive}};
    end else begin : g_and
        assign q = d & {WIDTH{~force_inactive}};
    end

endmodule
