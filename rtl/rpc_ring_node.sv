// ===========================================================================
// rpc_ring_node.sv : register ring node, one stage on ring_clk
// ===========================================================================

module rpc_ring_node (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ring_in_valid,
    input  logic        ring_in_resp,
    input  logic        ring_in_write,
    input  logic [3:0]  ring_in_hop,
    input  logic [7:0]  ring_in_addr,
    input  logic [31:0] ring_in_data,

    output logic        ring_out_valid,
    output logic        ring_out_resp,
    output logic        ring_out_write,
    output logic [3:0]  ring_out_hop,
    output logic [7:0]  ring_out_addr,
    output logic [31:0] ring_out_data,

    output logic        access,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] read_data
);

    logic        valid_q;
    logic        resp_q;
    logic        write_q;
    logic [3:0]  hop_q;
    logic [7:0]  addr_q;
    logic [31:0] data_q;

    // A request with no hops left is executed here
    assign access       = ring_in_valid & ~ring_in_resp & (ring_in_hop == 4'd0);
    assign access_write = ring_in_write;
    assign access_addr  = ring_in_addr;
    assign access_wdata = ring_in_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= ring_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_in_valid) begin
            resp_q  <= ring_in_resp | access;
            write_q <= ring_in_write;
            hop_q   <= (ring_in_resp | access) ? ring_in_hop : ring_in_hop - 4'd1;
            addr_q  <= ring_in_addr;
            data_q  <= (access & ~ring_in_write) ? read_data : ring_in_data;
        end
    end

    assign ring_out_valid = valid_q & rst_n;
    assign ring_out_resp  = resp_q;
    assign ring_out_write = write_q;
    assign ring_out_hop   = hop_q;
    assign ring_out_addr  = addr_q;
    assign ring_out_data  = data_q;

endmodule
