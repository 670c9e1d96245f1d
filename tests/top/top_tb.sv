// ===========================================================================
// top_tb.sv : integration smoke test of rpc_top with the real banks
// ===========================================================================

`timescale 1ns / 10ps

module top_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;

    always #0.4717 clk = ~clk;
    initial begin
        #2.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    logic [19:0]        scan_out;
    logic [3:0]         req_valid;
    logic [3:0]         req_ready;
    logic [3:0]         req_write;
    logic [3:0][39:0]   req_addr;
    logic [3:0][127:0]  req_wdata;
    logic [3:0][5:0]    req_id;
    logic [3:0]         rsp_valid;
    logic [3:0]         rsp_write;
    logic [3:0][5:0]    rsp_id;
    logic [3:0][127:0]  rsp_data;
    logic [3:0]         rsp_err;

    logic         hint_valid;
    logic         hint_ready;
    logic [33:0]  hint_line;
    logic         m_axi_awvalid;
    logic         m_axi_awready;
    logic [4:0]   m_axi_awid;
    logic [39:0]  m_axi_awaddr;
    logic         m_axi_wvalid;
    logic         m_axi_wready;
    logic [127:0] m_axi_wdata;
    logic         m_axi_wlast;
    logic         m_axi_wuser;
    logic         m_axi_bvalid;
    logic         m_axi_bready;
    logic [4:0]   m_axi_bid;
    logic [1:0]   m_axi_bresp;
    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [4:0]   m_axi_arid;
    logic [39:0]  m_axi_araddr;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic [4:0]   m_axi_rid;
    logic [127:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         m_axi_ruser;
    logic         ring_in_valid;
    logic         ring_in_resp;
    logic         ring_in_write;
    logic [3:0]   ring_in_hop;
    logic [7:0]   ring_in_addr;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_resp;
    logic         ring_out_write;
    logic [3:0]   ring_out_hop;
    logic [7:0]   ring_out_addr;
    logic [31:0]  ring_out_data;
    logic         pwr_off_req;
    logic         pwr_off_ack;
    logic         pwr_bank_good;

    rpc_top u_dut (
        .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'd0), .scan_out (scan_out),
        .sh0_req_valid (req_valid[0]), .sh0_req_ready (req_ready[0]), .sh0_req_write (req_write[0]),
        .sh0_req_addr (req_addr[0]), .sh0_req_wdata (req_wdata[0]), .sh0_req_id (req_id[0]),
        .sh0_rsp_valid (rsp_valid[0]), .sh0_rsp_write (rsp_write[0]), .sh0_rsp_id (rsp_id[0]),
        .sh0_rsp_data (rsp_data[0]), .sh0_rsp_err (rsp_err[0]),
        .sh1_req_valid (req_valid[1]), .sh1_req_ready (req_ready[1]), .sh1_req_write (req_write[1]),
        .sh1_req_addr (req_addr[1]), .sh1_req_wdata (req_wdata[1]), .sh1_req_id (req_id[1]),
        .sh1_rsp_valid (rsp_valid[1]), .sh1_rsp_write (rsp_write[1]), .sh1_rsp_id (rsp_id[1]),
        .sh1_rsp_data (rsp_data[1]), .sh1_rsp_err (rsp_err[1]),
        .tr0_req_valid (req_valid[2]), .tr0_req_ready (req_ready[2]), .tr0_req_write (req_write[2]),
        .tr0_req_addr (req_addr[2]), .tr0_req_wdata (req_wdata[2]), .tr0_req_id (req_id[2]),
        .tr0_rsp_valid (rsp_valid[2]), .tr0_rsp_write (rsp_write[2]), .tr0_rsp_id (rsp_id[2]),
        .tr0_rsp_data (rsp_data[2]), .tr0_rsp_err (rsp_err[2]),
        .tr1_req_valid (req_valid[3]), .tr1_req_ready (req_ready[3]), .tr1_req_write (req_write[3]),
        .tr1_req_addr (req_addr[3]), .tr1_req_wdata (req_wdata[3]), .tr1_req_id (req_id[3]),
        .tr1_rsp_valid (rsp_valid[3]), .tr1_rsp_write (rsp_write[3]), .tr1_rsp_id (rsp_id[3]),
        .tr1_rsp_data (rsp_data[3]), .tr1_rsp_err (rsp_err[3]),
        .hint_valid (hint_valid), .hint_ready (hint_ready), .hint_line (hint_line),
        .m_axi_awvalid (m_axi_awvalid), .m_axi_awready (m_axi_awready), .m_axi_awid (m_axi_awid),
        .m_axi_awaddr (m_axi_awaddr), .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (m_axi_wready),
        .m_axi_wdata (m_axi_wdata), .m_axi_wlast (m_axi_wlast), .m_axi_wuser (m_axi_wuser),
        .m_axi_bvalid (m_axi_bvalid), .m_axi_bready (m_axi_bready), .m_axi_bid (m_axi_bid),
        .m_axi_bresp (m_axi_bresp), .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (m_axi_arready),
        .m_axi_arid (m_axi_arid), .m_axi_araddr (m_axi_araddr), .m_axi_rvalid (m_axi_rvalid),
        .m_axi_rready (m_axi_rready), .m_axi_rid (m_axi_rid), .m_axi_rdata (m_axi_rdata),
        .m_axi_rresp (m_axi_rresp), .m_axi_rlast (m_axi_rlast), .m_axi_ruser (m_axi_ruser),
        .ring_in_valid (ring_in_valid), .ring_in_resp (ring_in_resp), .ring_in_write (ring_in_write),
        .ring_in_hop (ring_in_hop), .ring_in_addr (ring_in_addr), .ring_in_data (ring_in_data),
        .ring_out_valid (ring_out_valid), .ring_out_resp (ring_out_resp), .ring_out_write (ring_out_write),
        .ring_out_hop (ring_out_hop), .ring_out_addr (ring_out_addr), .ring_out_data (ring_out_data),
        .pwr_off_req (pwr_off_req), .pwr_off_ack (pwr_off_ack), .pwr_bank_good (pwr_bank_good)
    );

    int errors;
    int cycle;

    task automatic fail(input string what);
        errors++;
        if (errors < 12) $display("ERROR at cycle %0d: %s", cycle, what);
    endtask

    function automatic logic [127:0] initial_beat(input logic [35:0] beat_addr);
        return {beat_addr[31:0] ^ 32'h1234_5678, ~beat_addr[31:0], 28'd0, beat_addr[35:32], beat_addr[31:0] + 32'h9};
    endfunction

    // -----------------------------------------------------------------------
    // L2 model, sampling every transfer at its edge
    // -----------------------------------------------------------------------

    logic [127:0] l2_mem [logic [35:0]];
    bit   [31:0]  read_busy;
    logic [33:0]  read_line [32];
    int           read_beat [32];
    logic [33:0]  write_line [$];
    logic [4:0]   write_id [$];
    int           write_beat;
    logic [129:0] w_beats [$];
    logic [4:0]   b_queue [$];
    int           l2_reads;
    int           l2_writes;

    function automatic logic [127:0] l2_read(input logic [35:0] beat_addr);
        if (l2_mem.exists(beat_addr)) return l2_mem[beat_addr];
        return initial_beat(beat_addr);
    endfunction

    always @(posedge clk) begin
        bit           ar_take;
        bit           aw_take;
        bit           w_take;
        bit           r_take;
        bit           b_take;
        logic [4:0]   ar_id;
        logic [39:0]  ar_addr;
        logic [4:0]   aw_id;
        logic [39:0]  aw_addr;
        logic [127:0] w_data;
        logic         w_last;
        logic         w_user;
        logic [4:0]   r_id;
        logic         r_last;
        ar_take = m_axi_arvalid & m_axi_arready;
        aw_take = m_axi_awvalid & m_axi_awready;
        w_take  = m_axi_wvalid & m_axi_wready;
        r_take  = m_axi_rvalid & m_axi_rready;
        b_take  = m_axi_bvalid & m_axi_bready;
        ar_id   = m_axi_arid;
        ar_addr = m_axi_araddr;
        aw_id   = m_axi_awid;
        aw_addr = m_axi_awaddr;
        w_data  = m_axi_wdata;
        w_last  = m_axi_wlast;
        w_user  = m_axi_wuser;
        r_id    = m_axi_rid;
        r_last  = m_axi_rlast;
        #0.05;
        if (ar_take) begin
            if (read_busy[ar_id]) fail("AR with a busy ID");
            read_busy[ar_id] = 1'b1;
            read_line[ar_id] = ar_addr[39:6];
            read_beat[ar_id] = 0;
            l2_reads++;
        end
        if (aw_take) begin
            write_line.push_back(aw_addr[39:6]);
            write_id.push_back(aw_id);
        end
        // The slave may take W beats before their address
        if (w_take) begin
            w_beats.push_back({w_user, w_last, w_data});
        end
        while (w_beats.size() != 0 && write_line.size() != 0) begin
            logic [129:0] beat;
            beat = w_beats.pop_front();
            l2_mem[{write_line[0], 2'(write_beat)}] = beat[127:0];
            if (beat[129]) fail("poisoned write-back");
            write_beat++;
            if (beat[128] != (write_beat == 4)) fail($sformatf("wlast %0b on beat %0d", beat[128], write_beat));
            if (write_beat == 4) begin
                write_beat = 0;
                b_queue.push_back(write_id[0]);
                void'(write_line.pop_front());
                void'(write_id.pop_front());
                l2_writes++;
            end
        end
        if (r_take) begin
            read_beat[r_id]++;
            if (r_last) read_busy[r_id] = 1'b0;
        end
        if (b_take) m_axi_bvalid = 1'b0;
        m_axi_arready = ($urandom % 100) < 70;
        m_axi_awready = ($urandom % 100) < 70;
        m_axi_wready  = ($urandom % 100) < 80;
        if (r_take || !m_axi_rvalid) begin
            m_axi_rvalid = 1'b0;
            if (read_busy != 0 && ($urandom % 100) < 60) begin
                int id;
                id = $urandom % 32;
                for (int i = 0; i < 32; i++) begin
                    if (read_busy[(id + i) % 32]) begin
                        id = (id + i) % 32;
                        break;
                    end
                end
                m_axi_rvalid = 1'b1;
                m_axi_rid    = 5'(id);
                m_axi_rdata  = l2_read({read_line[id], 2'(read_beat[id])});
                m_axi_rlast  = read_beat[id] == 3;
            end
        end
        if (!m_axi_bvalid && b_queue.size() != 0 && ($urandom % 100) < 50) begin
            m_axi_bvalid = 1'b1;
            m_axi_bid = b_queue.pop_front();
        end
    end

    // -----------------------------------------------------------------------
    // Ports: each port owns its own addresses, checked against a reference
    // -----------------------------------------------------------------------

    logic [127:0]     ref_mem [logic [35:0]];
    bit   [3:0][63:0] id_busy;
    logic [127:0]     expect_data [4][64];
    bit               expect_write [4][64];
    int               accept_cycle [4][64];
    int               issued;
    int               answered;
    int               load;
    int               min_latency;
    int               max_latency;
    bit               traffic_on;
    bit               streaming;

    function automatic logic [127:0] ref_read(input logic [35:0] beat_addr);
        if (ref_mem.exists(beat_addr)) return ref_mem[beat_addr];
        return initial_beat(beat_addr);
    endfunction

    task automatic new_request(input int p);
        int id;
        id = $urandom % 64;
        for (int i = 0; i < 64; i++) begin
            if (!id_busy[p][(id + i) % 64]) begin
                id = (id + i) % 64;
                break;
            end
        end
        if (id_busy[p][id]) begin
            req_valid[p] = 1'b0;
            return;
        end
        req_valid[p] = 1'b1;
        req_id[p]    = 6'(id);
        req_write[p] = ($urandom % 100) < 40;
        req_wdata[p] = {$urandom, $urandom, $urandom, $urandom};
        req_addr[p]  = '0;
        req_addr[p][39:15] = 25'(p * 16 + $urandom % 6);
        req_addr[p][14:9]  = 6'($urandom % 3);
        req_addr[p][8:6]   = 3'($urandom % 8);
        req_addr[p][5:4]   = 2'($urandom % 4);
        req_addr[p][3:0]   = 4'($urandom);
    endtask

    // Streaming reads of one resident line per port, on four banks
    task automatic stream_request(input int p);
        int id;
        id = $urandom % 64;
        for (int i = 0; i < 64; i++) begin
            if (!id_busy[p][(id + i) % 64]) begin
                id = (id + i) % 64;
                break;
            end
        end
        req_valid[p] = 1'b1;
        req_id[p]    = 6'(id);
        req_write[p] = 1'b0;
        req_addr[p]  = {25'(p * 16), 6'd0, 3'(p * 2), 2'($urandom % 4), 4'd0};
    endtask

    // Acceptances, seen before the edge
    bit [3:0] take;
    always @(negedge clk) begin
        for (int p = 0; p < 4; p++) begin
            take[p] = req_valid[p] & req_ready[p];
            if (take[p]) begin
                logic [35:0] beat_addr;
                int id;
                beat_addr = req_addr[p][39:4];
                id = req_id[p];
                if (id_busy[p][id]) fail("test reused a busy id");
                id_busy[p][id] = 1'b1;
                expect_write[p][id] = req_write[p];
                accept_cycle[p][id] = cycle + 1;
                if (req_write[p]) begin
                    ref_mem[beat_addr] = req_wdata[p];
                    expect_data[p][id] = '0;
                end else begin
                    expect_data[p][id] = ref_read(beat_addr);
                end
                issued++;
            end
        end
    end

    // Responses after the edge, then the next requests
    always @(posedge clk) begin
        #0.1;
        cycle++;
        for (int p = 0; p < 4; p++) begin
            if (cycle <= 4) begin
                // Outputs are judged only once reset has acted
            end else if (rsp_valid[p]) begin
                int id;
                int latency;
                id = rsp_id[p];
                latency = cycle - accept_cycle[p][id];
                if (!id_busy[p][id]) fail($sformatf("port %0d response to idle id %0d", p, id));
                else begin
                    if (rsp_write[p] != expect_write[p][id]) fail($sformatf("port %0d rsp_write", p));
                    if (rsp_data[p] != expect_data[p][id]) fail($sformatf("port %0d id %0d data %h, expected %h", p, id, rsp_data[p], expect_data[p][id]));
                    if (rsp_err[p]) fail($sformatf("port %0d rsp_err", p));
                    id_busy[p][id] = 1'b0;
                    answered++;
                    if (latency < min_latency) min_latency = latency;
                    if (latency > max_latency) max_latency = latency;
                end
            end else if (rsp_write[p] || rsp_id[p] != 0 || rsp_data[p] != 0 || rsp_err[p]) begin
                fail($sformatf("port %0d fields not zero while idle", p));
            end
            if (!req_valid[p] || take[p]) begin
                if (streaming) stream_request(p);
                else if (traffic_on && ($urandom % 100) < load) new_request(p);
                else req_valid[p] = 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Ring master
    // -----------------------------------------------------------------------

    task automatic ring_read(input logic [7:0] addr, output logic [31:0] rdata);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_resp  = 1'b0;
        ring_in_write = 1'b0;
        ring_in_hop   = 4'd0;
        ring_in_addr  = addr;
        ring_in_data  = '0;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        if (!ring_out_valid || !ring_out_resp) fail("ring response");
        rdata = ring_out_data;
    endtask

    task automatic drain_ports();
        int n;
        traffic_on = 1'b0;
        streaming = 1'b0;
        n = 0;
        while ((id_busy != 0 || req_valid != 0) && n < 20000) begin
            @(posedge clk);
            n++;
        end
        if (id_busy != 0) fail("requests not answered");
        repeat (10) @(posedge clk);
    endtask

    // Sequencer states, for the log
    logic [2:0] state_seen;
    logic [7:0] walk_seen;
    always @(posedge clk) begin
        if (u_dut.sts_walk_done != walk_seen) $display("cycle %0d: walk done %b", cycle, u_dut.sts_walk_done);
        walk_seen = u_dut.sts_walk_done;
    end
    always @(posedge clk) begin
        if (u_dut.power_state != state_seen) $display("cycle %0d: sequencer state %0d", cycle, u_dut.power_state);
        state_seen = u_dut.power_state;
    end

    logic [31:0] rdata;
    int          start_cycle;

    initial begin
        errors = 0;
        cycle = 0;
        issued = 0;
        answered = 0;
        load = 60;
        min_latency = 1000;
        max_latency = 0;
        traffic_on = 1'b0;
        streaming = 1'b0;
        read_busy = '0;
        write_beat = 0;
        l2_reads = 0;
        l2_writes = 0;
        id_busy = '0;
        req_valid = '0;
        req_write = '0;
        req_addr = '0;
        req_wdata = '0;
        req_id = '0;
        hint_valid = 1'b0;
        hint_line = '0;
        m_axi_arready = 1'b0;
        m_axi_awready = 1'b0;
        m_axi_wready = 1'b0;
        m_axi_bvalid = 1'b0;
        m_axi_bid = '0;
        m_axi_bresp = '0;
        m_axi_rvalid = 1'b0;
        m_axi_rid = '0;
        m_axi_rdata = '0;
        m_axi_rresp = '0;
        m_axi_rlast = 1'b0;
        m_axi_ruser = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_resp = 1'b0;
        ring_in_write = 1'b0;
        ring_in_hop = '0;
        ring_in_addr = '0;
        ring_in_data = '0;
        pwr_off_req = 1'b0;
        pwr_bank_good = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #45 ring_rst_n = 1'b1;
        rst_n = 1'b1;

        // Power-up ends with req_ready
        start_cycle = cycle;
        wait (req_ready == 4'hf);
        $display("ready %0d cycles after reset", cycle - start_cycle);
        ring_read(8'h00, rdata);
        if (rdata != 32'h5250_4301) fail("ring ID");
        repeat (3) ring_read(8'h01, rdata);
        if (rdata != 32'h0000_0103) fail($sformatf("STATUS %h while ready", rdata));

        // Mixed traffic with misses, evictions and write-backs
        traffic_on = 1'b1;
        repeat (20000) @(posedge clk);
        drain_ports();
        $display("answered %0d of %0d, latency %0d to %0d edges, L2 reads %0d, write-backs %0d",
                 answered, issued, min_latency + 1, max_latency + 1, l2_reads, l2_writes);

        // Read hits from four ports on four banks
        streaming = 1'b1;
        repeat (100) @(posedge clk);
        begin
            int responses;
            int cycles;
            responses = 0;
            cycles = 0;
            repeat (300) begin
                @(posedge clk);
                #0.15;
                cycles++;
                for (int p = 0; p < 4; p++) responses += rsp_valid[p];
            end
            $display("four-port hits: %0d responses in %0d cycles", responses, cycles);
            if (responses < 4 * cycles) fail("four-port hit throughput below 64 bytes per cycle");
        end
        drain_ports();

        // Power cycle: written data comes back from the L2
        pwr_off_req = 1'b1;
        wait (pwr_off_ack);
        if (req_ready != 0) fail("ready while off");
        repeat (100) @(posedge clk);
        pwr_bank_good = 1'b0;
        repeat (20) @(posedge clk);
        pwr_bank_good = 1'b1;
        pwr_off_req = 1'b0;
        wait (req_ready == 4'hf);
        traffic_on = 1'b1;
        load = 40;
        repeat (6000) @(posedge clk);
        drain_ports();

        $display("after power cycle: answered %0d of %0d, L2 reads %0d, write-backs %0d", answered, issued, l2_reads, l2_writes);
        if (errors == 0 && answered == issued && l2_writes > 50) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200us;
        $display("idle %b flush %b", u_dut.sts_idle, u_dut.sts_flush_done);
        $display("TEST FAIL (watchdog)");
        $finish;
    end

endmodule
