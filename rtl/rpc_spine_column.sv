// ===========================================================================
// rpc_spine_column.sv : request multiplexers and response OR stage
// ===========================================================================

module rpc_spine_column (
    input  logic [3:0][167:0] bus,
    input  logic [1:0][3:0]   select,
    output logic [1:0]        req_valid,
    output logic [1:0][1:0]   req_port,
    output logic [1:0][167:0] req_word,

    input  logic [1:0]        rsp_valid,
    input  logic [1:0][1:0]   rsp_port,
    input  logic [1:0][135:0] rsp_word,
    input  logic [3:0][136:0] east,
    output logic [3:0][136:0] west
);

    logic [1:0][3:0] hit;

    // Granted port's bus into each bank
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            req_valid[k] = |select[k];
            req_port[k]  = {select[k][3] | select[k][2], select[k][3] | select[k][1]};
            req_word[k]  = '0;
            for (int p = 0; p < 4; p++) begin
                req_word[k] = req_word[k] | (bus[p] & {168{select[k][p]}});
            end
        end
    end

    // Responses ORed into the bus from the east
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            for (int p = 0; p < 4; p++) begin
                hit[k][p] = rsp_valid[k] & (rsp_port[k] == 2'(p));
            end
        end
        for (int p = 0; p < 4; p++) begin
            west[p] = east[p];
            for (int k = 0; k < 2; k++) begin
                west[p] = west[p] | ({1'b1, rsp_word[k]} & {137{hit[k][p]}});
            end
        end
    end

endmodule
