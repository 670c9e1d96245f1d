// ===========================================================================
// crossbar_tb.sv : spine columns, clamps and port response registers
// ===========================================================================

`timescale 1ns / 100ps

module crossbar_tb;

    logic clk = 1'b0;
    logic rst_n;

    always #1 clk = ~clk;

    // Bank side, before the clamps
    logic [7:0]        rsp_valid_raw;
    logic [7:0][1:0]   rsp_port_raw;
    logic [7:0][135:0] rsp_word_raw;
    logic [7:0][1:0]   scan_raw;
    logic [7:0]        rsp_valid;
    logic [7:0][1:0]   rsp_port;
    logic [7:0][135:0] rsp_word;
    logic [7:0][1:0]   scan_clamped;
    logic              clamp;
    logic              test_mode;

    // Request side
    logic [3:0][167:0]      bus;
    logic [7:0][3:0]        select;
    logic [7:0]             req_valid;
    logic [7:0][1:0]        req_port;
    logic [7:0][167:0]      req_word;
    logic [4:0][3:0][136:0] column_bus;

    // Port outputs
    logic [3:0]        out_valid;
    logic [3:0]        out_write;
    logic [3:0][5:0]   out_id;
    logic [3:0][127:0] out_data;
    logic [3:0]        out_err;

    for (genvar b = 0; b < 8; b++) begin : g_clamp
        rpc_clamp #(
            .WIDTH (139)
        ) u_clamp (
            .clamp     (clamp),
            .test_mode (test_mode),
            .d         ({rsp_valid_raw[b], rsp_port_raw[b], rsp_word_raw[b]}),
            .q         ({rsp_valid[b], rsp_port[b], rsp_word[b]})
        );

        rpc_clamp #(
            .WIDTH (2)
        ) u_scan_clamp (
            .clamp     (1'b1),
            .test_mode (test_mode),
            .d         (scan_raw[b]),
            .q         (scan_clamped[b])
        );
    end

    assign column_bus[4] = '0;

    for (genvar c = 0; c < 4; c++) begin : g_column
        rpc_spine_column u_column (
            .bus       (bus),
            .select    ({select[c+4], select[c]}),
            .req_valid ({req_valid[c+4], req_valid[c]}),
            .req_port  ({req_port[c+4], req_port[c]}),
            .req_word  ({req_word[c+4], req_word[c]}),
            .rsp_valid ({rsp_valid[c+4], rsp_valid[c]}),
            .rsp_port  ({rsp_port[c+4], rsp_port[c]}),
            .rsp_word  ({rsp_word[c+4], rsp_word[c]}),
            .east      (column_bus[c+1]),
            .west      (column_bus[c])
        );
    end

    for (genvar p = 0; p < 4; p++) begin : g_port
        logic         req_ready;
        logic         candidate;
        logic [7:0]   want;
        logic         held;
        logic [167:0] port_bus;

        rpc_port u_port (
            .clk            (clk),
            .rst_n          (rst_n),
            .req_valid      (1'b0),
            .req_ready      (req_ready),
            .req_write      (1'b0),
            .req_addr       (40'd0),
            .req_wdata      (128'd0),
            .req_id         (6'd0),
            .open           (1'b0),
            .lost           (1'b0),
            .candidate      (candidate),
            .want           (want),
            .held           (held),
            .bus            (port_bus),
            .response       (column_bus[0][p]),
            .rsp_valid      (out_valid[p]),
            .rsp_write      (out_write[p]),
            .rsp_id         (out_id[p]),
            .rsp_data       (out_data[p]),
            .rsp_err        (out_err[p])
        );
    end

    int           errors;
    int           cycle;
    int           delivered;
    int           clamped_cycles;
    bit [3:0]     expect_valid;
    logic [135:0] expect_word [4];

    task automatic fail(input string what);
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // New bank responses: each port from at most one bank
    task automatic drive();
        bit [7:0] used;
        used = '0;
        for (int b = 0; b < 8; b++) begin
            rsp_valid_raw[b] = 1'b0;
            rsp_port_raw[b]  = $urandom;
            rsp_word_raw[b]  = {$urandom, $urandom, $urandom, $urandom, $urandom};
            scan_raw[b]      = $urandom;
        end
        for (int p = 0; p < 4; p++) begin
            if (($urandom % 100) < 80) begin
                int b;
                b = $urandom % 8;
                if (!used[b]) begin
                    used[b] = 1'b1;
                    rsp_valid_raw[b] = 1'b1;
                    rsp_port_raw[b]  = 2'(p);
                end
            end
        end
        for (int p = 0; p < 4; p++) bus[p] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int b = 0; b < 8; b++) begin
            select[b] = '0;
            if (($urandom % 100) < 70) select[b][$urandom % 4] = 1'b1;
        end
        clamp = ($urandom % 100) < 10;
        test_mode = ($urandom % 100) < 5;
    endtask

    // Expected port register contents after the next edge
    task automatic predict();
        for (int p = 0; p < 4; p++) begin
            expect_valid[p] = 1'b0;
            expect_word[p] = '0;
        end
        for (int b = 0; b < 8; b++) begin
            if (rsp_valid_raw[b] & (~clamp | test_mode)) begin
                expect_valid[rsp_port_raw[b]] = 1'b1;
                expect_word[rsp_port_raw[b]] = rsp_word_raw[b];
            end
        end
    endtask

    // Combinational checks of the request multiplexers and clamps
    task automatic check_requests();
        for (int b = 0; b < 8; b++) begin
            logic [167:0] word;
            logic [1:0]   port;
            word = '0;
            port = '0;
            for (int p = 0; p < 4; p++) begin
                if (select[b][p]) begin
                    word = bus[p];
                    port = 2'(p);
                end
            end
            if (req_valid[b] != |select[b]) fail($sformatf("bank %0d req_valid", b));
            if (req_word[b] != word) fail($sformatf("bank %0d request word", b));
            if (|select[b] && req_port[b] != port) fail($sformatf("bank %0d req_port", b));
            if (scan_clamped[b] != (test_mode ? scan_raw[b] : 2'b00)) fail($sformatf("bank %0d scan clamp", b));
        end
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            check_requests();
            predict();
            if (clamp & ~test_mode) clamped_cycles++;
        end
    end

    always @(posedge clk) begin
        #0.1;
        cycle++;
        if (rst_n && cycle > 1) begin
            for (int p = 0; p < 4; p++) begin
                logic [135:0] seen;
                seen = {out_write[p], out_id[p], out_data[p], out_err[p]};
                if (out_valid[p] != expect_valid[p]) fail($sformatf("port %0d valid %0b, expected %0b", p, out_valid[p], expect_valid[p]));
                if (seen != expect_word[p]) fail($sformatf("port %0d fields differ", p));
                if (out_valid[p]) delivered++;
            end
        end
        #0.1;
        drive();
    end

    initial begin
        errors = 0;
        cycle = 0;
        delivered = 0;
        clamped_cycles = 0;
        drive();
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.5 rst_n = 1'b1;
        repeat (10000) @(posedge clk);
        $display("responses delivered %0d, clamped cycles %0d", delivered, clamped_cycles);
        if (errors == 0 && delivered > 20000 && clamped_cycles > 500) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
