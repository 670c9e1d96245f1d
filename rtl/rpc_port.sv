// ===========================================================================
// rpc_port.sv : request port register and response register
// ===========================================================================

module rpc_port (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [39:0]  req_addr,
    input  logic [127:0] req_wdata,
    input  logic [5:0]   req_id,

    input  logic         open,
    input  logic         lost,
    output logic         candidate,
    output logic [7:0]   want,
    output logic         held,
    output logic [167:0] bus,

    input  logic [136:0] response,
    output logic         rsp_valid,
    output logic         rsp_write,
    output logic [5:0]   rsp_id,
    output logic [127:0] rsp_data,
    output logic         rsp_err
);

    logic         ready_q;
    logic         held_q;
    logic         accept;
    logic [7:0]   decode;
    logic [7:0]   bank_q;
    logic         write_q;
    logic [30:0]  tag_set_q;
    logic [1:0]   beat_q;
    logic [5:0]   id_q;
    logic [127:0] wdata_q;
    logic         rsp_valid_q;
    logic         rsp_load;
    logic [135:0] rsp_fields_q;

    // Candidate: held request, else the pins
    // The ready register is low while a request is held, so the two terms
    // never meet and the held bank needs no multiplexer.
    assign accept    = req_valid & ready_q;
    assign decode    = 8'b1 << req_addr[8:6];
    assign candidate = held_q | accept;
    assign want      = (bank_q & {8{held_q}}) | (decode & {8{accept}});
    assign held      = held_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_q  <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            held_q  <= lost;
            ready_q <= open & ~lost;
        end
    end

    // Port register, loaded from the pins without logic
    always_ff @(posedge clk) begin
        if (accept) begin
            write_q   <= req_write;
            tag_set_q <= req_addr[39:9];
            beat_q    <= req_addr[5:4];
            id_q      <= req_id;
            wdata_q   <= req_wdata;
            bank_q    <= decode;
        end
    end

    // Bus word: write, tag, set, beat, id, wdata
    assign bus = {write_q, tag_set_q, beat_q, id_q, wdata_q};

    assign req_ready = ready_q & rst_n;

    // Response register, loaded once more after a response to return to zero
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= response[136];
        end
    end

    // The reset joins the load so that the fields can sit behind one clock
    // gate rather than a multiplexer on every bit.
    assign rsp_load = response[136] | rsp_valid_q | ~rst_n;

    always_ff @(posedge clk) begin
        if (rsp_load) begin
            rsp_fields_q <= response[135:0] & {136{rst_n}};
        end
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_write = rsp_fields_q[135];
    assign rsp_id    = rsp_fields_q[134:129];
    assign rsp_data  = rsp_fields_q[128:1];
    assign rsp_err   = rsp_fields_q[0];

endmodule
