// ===========================================================================
// hint_queue_tb.sv : hint queue, dispatch and discard against a model
// ===========================================================================

`timescale 1ns / 100ps

module hint_queue_tb;

    logic clk = 1'b0;
    logic rst_n;

    always #1 clk = ~clk;

    logic        hint_valid;
    logic        hint_ready;
    logic [33:0] hint_line;
    logic        dispatch_open;
    logic        discard;
    logic [7:0]  ctl_hint_valid;
    logic [24:0] ctl_hint_tag;
    logic [5:0]  ctl_hint_set;
    logic [7:0]  sts_hint_ready;

    rpc_hint_queue u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .hint_valid     (hint_valid),
        .hint_ready     (hint_ready),
        .hint_line      (hint_line),
        .dispatch_open  (dispatch_open),
        .discard        (discard),
        .ctl_hint_valid (ctl_hint_valid),
        .ctl_hint_tag   (ctl_hint_tag),
        .ctl_hint_set   (ctl_hint_set),
        .sts_hint_ready (sts_hint_ready)
    );

    logic [33:0] queue [$];
    logic [33:0] expect_line [$];
    bit          slot_valid;
    logic [33:0] slot_line;
    bit          model_ready;
    int          errors;
    int          cycle;
    int          taken_count;
    int          discarded;
    int          full_cycles;
    int          mode;

    task automatic fail(input string what);
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Outputs against the model, then the model steps over the coming edge
    always @(negedge clk) begin
        if (rst_n) begin
            bit push;
            bit taken;
            bit load;
            bit pop;
            bit filled;
            logic [7:0] expect_valid;

            expect_valid = (slot_valid & dispatch_open) ? 8'(1) << slot_line[2:0] : 8'd0;
            if (hint_ready != model_ready) fail($sformatf("hint_ready %0b, model %0b", hint_ready, model_ready));
            if (ctl_hint_valid != expect_valid) fail($sformatf("ctl_hint_valid %h, model %h", ctl_hint_valid, expect_valid));
            if (slot_valid && (ctl_hint_tag != slot_line[33:9] || ctl_hint_set != slot_line[8:3])) fail("dispatch fields");
            if (!model_ready) full_cycles++;

            push   = hint_valid & model_ready;
            filled = queue.size() != 0;
            taken  = dispatch_open & slot_valid & sts_hint_ready[slot_line[2:0]];
            load   = dispatch_open & filled & (~slot_valid | taken);
            pop    = filled & (load | discard);
            if (taken) begin
                taken_count++;
                if (expect_line.size() == 0 || expect_line[0] != slot_line) fail("hint taken out of order");
                else void'(expect_line.pop_front());
            end
            if (discard & slot_valid) begin
                void'(expect_line.pop_front());
                discarded++;
            end
            if (discard) slot_valid = 1'b0;
            else if (load) begin
                slot_valid = 1'b1;
                slot_line = queue[0];
            end else if (taken) slot_valid = 1'b0;
            if (pop) begin
                if (discard) begin
                    void'(expect_line.pop_front());
                    discarded++;
                end
                void'(queue.pop_front());
            end
            if (push) begin
                queue.push_back(hint_line);
                expect_line.push_back(hint_line);
            end
            model_ready = queue.size() < 16;
        end
    end

    always @(posedge clk) begin
        #0.1;
        cycle++;
        if (!hint_valid || hint_ready) begin
            hint_valid = ($urandom % 100) < (mode == 1 ? 90 : 40);
            hint_line  = {$urandom, $urandom};
        end
        sts_hint_ready = mode == 1 ? ($urandom & $urandom & $urandom) : $urandom;
        if (($urandom % 200) == 0) mode = $urandom % 3;
        dispatch_open = mode != 2;
        discard = (mode == 2) & (($urandom % 2) == 0);
    end

    initial begin
        errors = 0;
        cycle = 0;
        taken_count = 0;
        discarded = 0;
        full_cycles = 0;
        mode = 0;
        slot_valid = 1'b0;
        model_ready = 1'b0;
        hint_valid = 1'b0;
        dispatch_open = 1'b1;
        discard = 1'b0;
        sts_hint_ready = '0;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.5 rst_n = 1'b1;
        repeat (20000) @(posedge clk);
        $display("hints taken %0d, discarded %0d, cycles full %0d", taken_count, discarded, full_cycles);
        if (errors == 0 && taken_count > 2000 && discarded > 500 && full_cycles > 500) $display("TEST PASS");
        else $display("TEST FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
