// ===========================================================================
// axi_master_tb.sv : AXI4 master between bank models and an L2 model
// ===========================================================================

`timescale 1ns / 100ps

module axi_master_tb;

    logic clk = 1'b0;
    logic rst_n;
    logic rst_pin_n;
    logic test_mode = 1'b0;

    always #1 clk = ~clk;

    logic [7:0]        miss_valid;
    logic [7:0]        miss_ready;
    logic [7:0][24:0]  miss_tag;
    logic [7:0][5:0]   miss_set;
    logic [7:0][1:0]   miss_stage;
    logic [7:0]        fill_valid;
    logic [1:0]        fill_stage;
    logic [127:0]      fill_data;
    logic              fill_poison;
    logic              fill_last;
    logic [7:0]        wb_valid;
    logic [7:0]        wb_ready;
    logic [7:0][24:0]  wb_tag;
    logic [7:0][5:0]   wb_set;
    logic [7:0][1:0]   wb_stage;
    logic [7:0]        wb_data_valid;
    logic [7:0]        wb_data_ready;
    logic [7:0][127:0] wb_data;
    logic [7:0]        wb_poison;
    logic [7:0]        wb_last;
    logic [7:0]        wb_done;
    logic [1:0]        wb_done_stage;
    logic              read_error;
    logic              write_error;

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

    // The pin reaches the master's own synchronizer for its output gate
    assign rst_pin_n = rst_n;

    rpc_axi_master u_dut (.*);

    int errors;
    int cycle;

    task automatic fail(input string what);
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    function automatic logic [127:0] pattern(input logic [39:0] addr, input int beat, input int salt);
        return {addr[31:0] ^ 32'(salt), 32'(beat) ^ 32'h5a5a, addr[39:8], 32'(salt * 7 + beat)};
    endfunction

    // -----------------------------------------------------------------------
    // Bank models
    // -----------------------------------------------------------------------

    bit [7:0][3:0] read_stage_busy;
    int            fill_beats [8][4];
    bit [7:0][3:0] write_stage_busy;
    int            write_phase [8];
    int            write_beat [8];
    logic [39:0]   write_addr [8];
    int            write_salt [8];
    int            reads_done;
    int            writes_done;

    // Expected AXI traffic
    logic [39:0]   expect_ar [32];
    bit   [31:0]   expect_ar_valid;
    logic [39:0]   read_addr_of [32];
    logic [4:0]    aw_queue [$];
    logic [39:0]   aw_addr_queue [$];
    logic [4:0]    w_id_queue [$];
    logic [39:0]   w_addr_queue [$];
    int            w_bank_queue [$];
    int            w_salt_queue [$];
    int            w_beat;
    int            aw_seen_cycle [$];

    // L2 state
    bit   [31:0]   l2_read_busy;
    int            l2_read_beat [32];
    logic [39:0]   l2_read_addr [32];
    bit   [31:0]   b_pending;
    bit   [31:0]   aw_accepted;
    bit   [31:0]   w_complete;
    int            read_errors_expected;
    int            write_errors_expected;
    int            read_errors_seen;
    int            write_errors_seen;
    int            run;
    int            longest_run;
    bit            busy_l2;
    bit            quiet;

    // What the coming edge transfers, sampled before it
    bit   [7:0]    miss_take;
    bit   [7:0]    wb_take;
    bit   [7:0]    beat_take;
    bit            ar_take;
    bit            aw_take;
    bit            w_take;
    bit            r_take;
    bit            b_take;
    logic [4:0]    r_id_s;
    logic [127:0]  r_data_s;
    bit            r_last_s;
    bit            r_poison_s;
    bit            r_error_s;
    logic [4:0]    b_id_s;
    bit            b_error_s;
    bit            ar_hold;
    logic [44:0]   ar_word_s;
    bit            aw_hold;
    logic [44:0]   aw_word_s;
    bit            w_hold;
    logic [129:0]  w_word_s;
    bit            r_check;
    bit            b_check;

    always @(negedge clk) begin
        if (rst_n) begin
            // Stability of master outputs
            if (ar_hold && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} != ar_word_s)) fail("AR changed before ready");
            if (aw_hold && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr} != aw_word_s)) fail("AW changed before ready");
            if (w_hold && (!m_axi_wvalid || {m_axi_wuser, m_axi_wlast, m_axi_wdata} != w_word_s)) fail("W changed before ready");

            // Results of the last edge's R and B transfers
            if (r_check) begin
                if (fill_valid != 8'(1) << r_id_s[4:2]) fail("fill_valid routing");
                if (fill_stage != r_id_s[1:0] || fill_data != r_data_s || fill_last != r_last_s || fill_poison != r_poison_s) fail("fill fields");
                if (read_error != r_error_s) fail("read error pulse");
                if (read_error) read_errors_seen++;
            end else begin
                if (fill_valid != 0) fail("fill_valid without R beat");
                if (read_error) fail("read error without beat");
            end
            if (b_check) begin
                if (wb_done != 8'(1) << b_id_s[4:2] || wb_done_stage != b_id_s[1:0]) fail("wb_done routing");
                if (write_error != b_error_s) fail("write error pulse");
                if (write_error) write_errors_seen++;
                if (!write_stage_busy[b_id_s[4:2]][b_id_s[1:0]]) fail("B for an idle stage");
                write_stage_busy[b_id_s[4:2]][b_id_s[1:0]] = 1'b0;
                writes_done++;
            end else begin
                if (wb_done != 0) fail("wb_done without B");
                if (write_error) fail("write error without B");
            end
            if (fill_valid != 0) begin
                int b;
                int s;
                b = r_id_s[4:2];
                s = r_id_s[1:0];
                if (!read_stage_busy[b][s]) fail("fill for an idle stage");
                fill_beats[b][s]++;
                if (fill_last != (fill_beats[b][s] == 4)) fail("fill_last position");
                if (fill_last) begin
                    read_stage_busy[b][s] = 1'b0;
                    fill_beats[b][s] = 0;
                    reads_done++;
                end
            end

            // Transfers at the coming edge
            miss_take = miss_valid & miss_ready;
            wb_take   = wb_valid & wb_ready;
            beat_take = wb_data_valid & wb_data_ready;
            ar_take   = m_axi_arvalid & m_axi_arready;
            aw_take   = m_axi_awvalid & m_axi_awready;
            w_take    = m_axi_wvalid & m_axi_wready;
            r_take    = m_axi_rvalid & m_axi_rready;
            b_take    = m_axi_bvalid & m_axi_bready;
            ar_hold   = m_axi_arvalid & ~m_axi_arready;
            aw_hold   = m_axi_awvalid & ~m_axi_awready;
            w_hold    = m_axi_wvalid & ~m_axi_wready;
            ar_word_s = {m_axi_arid, m_axi_araddr};
            aw_word_s = {m_axi_awid, m_axi_awaddr};
            w_word_s  = {m_axi_wuser, m_axi_wlast, m_axi_wdata};
            if ($countones(wb_ready) > 1 || $countones(miss_ready) > 1 || $countones(wb_data_ready) > 1) fail("ready to two banks");

            for (int b = 0; b < 8; b++) begin
                if (miss_take[b]) begin
                    logic [4:0] id;
                    id = {3'(b), miss_stage[b]};
                    expect_ar[id] = {miss_tag[b], miss_set[b], 3'(b), 6'd0};
                    expect_ar_valid[id] = 1'b1;
                end
                if (wb_take[b]) begin
                    for (int other = 0; other < 8; other++) begin
                        if (write_phase[other] == 2) fail("address taken during another burst's data");
                    end
                    aw_queue.push_back({3'(b), wb_stage[b]});
                    aw_addr_queue.push_back({wb_tag[b], wb_set[b], 3'(b), 6'd0});
                    w_id_queue.push_back({3'(b), wb_stage[b]});
                    w_addr_queue.push_back({wb_tag[b], wb_set[b], 3'(b), 6'd0});
                    w_bank_queue.push_back(b);
                    w_salt_queue.push_back(write_salt[b]);
                    aw_seen_cycle.push_back(-1);
                end
            end

            // AW visible before the first W of its burst
            for (int k = 0; k < aw_seen_cycle.size(); k++) begin
                if (aw_seen_cycle[k] < 0 && m_axi_awvalid && m_axi_awid == w_id_queue[k] && m_axi_awaddr == w_addr_queue[k]) begin
                    aw_seen_cycle[k] = cycle;
                    break;
                end
            end

            if (ar_take) begin
                if (!expect_ar_valid[m_axi_arid] || expect_ar[m_axi_arid] != m_axi_araddr) fail("AR does not match a miss");
                expect_ar_valid[m_axi_arid] = 1'b0;
                if (l2_read_busy[m_axi_arid]) fail("AR reuses a busy ID");
                l2_read_busy[m_axi_arid] = 1'b1;
                l2_read_beat[m_axi_arid] = 0;
                l2_read_addr[m_axi_arid] = m_axi_araddr;
            end

            if (aw_take) begin
                int k;
                k = -1;
                for (int i = 0; i < aw_queue.size(); i++) begin
                    if (aw_queue[i] == m_axi_awid && aw_addr_queue[i] == m_axi_awaddr) begin
                        k = i;
                        break;
                    end
                end
                if (k != 0) fail("AW does not match the oldest write-back");
                else begin
                    aw_accepted[m_axi_awid] = 1'b1;
                    aw_queue.delete(0);
                    aw_addr_queue.delete(0);
                end
            end

            if (w_take) begin
                int b;
                if (w_bank_queue.size() == 0) fail("W beat without a burst");
                else begin
                    b = w_bank_queue[0];
                    if (aw_seen_cycle[0] < 0 || aw_seen_cycle[0] >= cycle) fail("W before its AW");
                    if (m_axi_wdata != pattern(w_addr_queue[0], w_beat, w_salt_queue[0])) fail("W data");
                    if (m_axi_wlast != (w_beat == 3)) fail("W last");
                    if (m_axi_wuser != w_beat[0]) fail("W user");
                    w_beat++;
                    if (w_beat == 4) begin
                        w_complete[w_id_queue[0]] = 1'b1;
                        w_beat = 0;
                        void'(w_id_queue.pop_front());
                        void'(w_addr_queue.pop_front());
                        void'(w_bank_queue.pop_front());
                        void'(w_salt_queue.pop_front());
                        void'(aw_seen_cycle.pop_front());
                    end
                end
                run++;
                if (run > longest_run) longest_run = run;
            end else begin
                run = 0;
            end

            r_check = r_take;
            r_id_s = m_axi_rid;
            r_data_s = m_axi_rdata;
            r_last_s = m_axi_rlast;
            r_poison_s = m_axi_ruser | (m_axi_rresp != 0);
            r_error_s = m_axi_rresp != 0;
            if (r_take) begin
                if (r_error_s) read_errors_expected++;
                l2_read_beat[m_axi_rid]++;
                if (m_axi_rlast) l2_read_busy[m_axi_rid] = 1'b0;
            end
            b_check = b_take;
            b_id_s = m_axi_bid;
            b_error_s = m_axi_bresp != 0;
            if (b_take) begin
                if (b_error_s) write_errors_expected++;
                b_pending[m_axi_bid] = 1'b0;
            end
        end
    end

    // Drive banks and L2 after each edge
    always @(posedge clk) begin
        #0.1;
        cycle++;
        if (rst_n) begin
            for (int b = 0; b < 8; b++) begin
                // Misses
                if (miss_take[b]) miss_valid[b] = 1'b0;
                if (!miss_valid[b] && ($urandom % 100) < 20) begin
                    int s;
                    s = $urandom % 4;
                    if (!read_stage_busy[b][s]) begin
                        read_stage_busy[b][s] = 1'b1;
                        miss_valid[b] = 1'b1;
                        miss_stage[b] = 2'(s);
                        miss_tag[b] = $urandom;
                        miss_set[b] = $urandom;
                    end
                end

                // Write-backs: address, then four beats
                if (wb_take[b]) begin
                    wb_valid[b] = 1'b0;
                    write_phase[b] = 2;
                    write_beat[b] = 0;
                end
                if (beat_take[b]) begin
                    write_beat[b]++;
                    wb_data_valid[b] = 1'b0;
                    if (write_beat[b] == 4) write_phase[b] = 0;
                end
                if (write_phase[b] == 0 && ($urandom % 100) < 15) begin
                    int s;
                    s = $urandom % 4;
                    if (!write_stage_busy[b][s]) begin
                        write_stage_busy[b][s] = 1'b1;
                        write_phase[b] = 1;
                        wb_valid[b] = 1'b1;
                        wb_stage[b] = 2'(s);
                        wb_tag[b] = $urandom;
                        wb_set[b] = $urandom;
                        write_addr[b] = {wb_tag[b], wb_set[b], 3'(b), 6'd0};
                        write_salt[b] = $urandom % 1000;
                    end
                end
                if (write_phase[b] == 2 && !wb_data_valid[b] && ($urandom % 100) < 85) begin
                    wb_data_valid[b] = 1'b1;
                    wb_data[b] = pattern(write_addr[b], write_beat[b], write_salt[b]);
                    wb_last[b] = write_beat[b] == 3;
                    wb_poison[b] = write_beat[b] % 2;
                end else if (!wb_data_valid[b]) begin
                    wb_data[b] = {$urandom, $urandom, $urandom, $urandom};
                    wb_last[b] = $urandom;
                    wb_poison[b] = $urandom;
                end
            end

            // L2: ready and R and B sources
            if (($urandom % 500) == 0) busy_l2 = ~busy_l2;
            m_axi_arready = busy_l2 ? (($urandom % 100) < 30) : 1'b1;
            m_axi_awready = busy_l2 ? (($urandom % 100) < 30) : 1'b1;
            m_axi_wready  = busy_l2 ? (($urandom % 100) < 50) : 1'b1;
            if (r_take || !m_axi_rvalid) begin
                m_axi_rvalid = 1'b0;
                if (!quiet && l2_read_busy != 0 && ($urandom % 100) < 70) begin
                    int id;
                    id = $urandom % 32;
                    for (int i = 0; i < 32; i++) begin
                        if (l2_read_busy[(id + i) % 32]) begin
                            id = (id + i) % 32;
                            break;
                        end
                    end
                    m_axi_rvalid = 1'b1;
                    m_axi_rid = 5'(id);
                    m_axi_rdata = pattern(l2_read_addr[id], l2_read_beat[id], 99);
                    m_axi_rlast = l2_read_beat[id] == 3;
                    m_axi_ruser = ($urandom % 20) == 0;
                    m_axi_rresp = (($urandom % 30) == 0) ? 2'b10 : 2'b00;
                end
            end
            if (b_take || !m_axi_bvalid) begin
                m_axi_bvalid = 1'b0;
                for (int id = 0; id < 32; id++) begin
                    if (!quiet && aw_accepted[id] && w_complete[id] && ($urandom % 100) < 40) begin
                        aw_accepted[id] = 1'b0;
                        w_complete[id] = 1'b0;
                        m_axi_bvalid = 1'b1;
                        m_axi_bid = 5'(id);
                        m_axi_bresp = (($urandom % 25) == 0) ? 2'b10 : 2'b00;
                        break;
                    end
                end
            end
        end
    end

    initial begin
        errors = 0;
        cycle = 0;
        reads_done = 0;
        writes_done = 0;
        w_beat = 0;
        run = 0;
        longest_run = 0;
        busy_l2 = 1'b0;
        quiet = 1'b0;
        read_stage_busy = '0;
        write_stage_busy = '0;
        expect_ar_valid = '0;
        l2_read_busy = '0;
        b_pending = '0;
        aw_accepted = '0;
        w_complete = '0;
        read_errors_expected = 0;
        write_errors_expected = 0;
        read_errors_seen = 0;
        write_errors_seen = 0;
        r_check = 1'b0;
        b_check = 1'b0;
        ar_hold = 1'b0;
        aw_hold = 1'b0;
        w_hold = 1'b0;
        for (int b = 0; b < 8; b++) begin
            write_phase[b] = 0;
            write_beat[b] = 0;
            for (int s = 0; s < 4; s++) fill_beats[b][s] = 0;
        end
        miss_valid = '0;
        wb_valid = '0;
        wb_data_valid = '0;
        miss_tag = '0;
        miss_set = '0;
        miss_stage = '0;
        wb_tag = '0;
        wb_set = '0;
        wb_stage = '0;
        wb_data = '0;
        wb_last = '0;
        wb_poison = '0;
        m_axi_arready = 1'b0;
        m_axi_awready = 1'b0;
        m_axi_wready = 1'b0;
        m_axi_rvalid = 1'b0;
        m_axi_bvalid = 1'b0;
        m_axi_rid = '0;
        m_axi_rdata = '0;
        m_axi_rresp = '0;
        m_axi_rlast = 1'b0;
        m_axi_ruser = 1'b0;
        m_axi_bid = '0;
        m_axi_bresp = '0;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        if (m_axi_rready || m_axi_bready) fail("ready in reset");
        #0.5 rst_n = 1'b1;
        repeat (30000) @(posedge clk);
        quiet = 1'b1;
        repeat (10) @(posedge clk);

        // Reset in mid-traffic: readies and valids fall at once
        #0.5 rst_n = 1'b0;
        #0.1;
        if (m_axi_rready || m_axi_bready || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) fail("AXI not quiet at reset assertion");

        $display("reads %0d, write-backs %0d, read errors %0d/%0d, write errors %0d/%0d, longest W run %0d",
                 reads_done, writes_done, read_errors_seen, read_errors_expected, write_errors_seen, write_errors_expected, longest_run);
        if (errors == 0 && reads_done > 2000 && writes_done > 1000 && read_errors_seen == read_errors_expected
            && write_errors_seen == write_errors_expected && read_errors_seen > 0 && write_errors_seen > 0 && longest_run >= 4) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
