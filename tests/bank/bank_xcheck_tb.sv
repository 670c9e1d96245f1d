// ===========================================================================
// bank_xcheck_tb.sv : four-state check of the bank's control outputs
// ===========================================================================

`timescale 1ns / 1ps

module bank_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [1:0]   req_port = '0;
  logic [5:0]   req_id = '0;
  logic [24:0]  req_tag = '0;
  logic [5:0]   req_set = '0;
  logic [1:0]   req_beat = '0;
  logic [127:0] req_wdata = '0;
  logic         slot_grant = 1'b0;
  logic         slot_grant_replay = 1'b0;
  logic [1:0]   slot_grant_port = '0;
  logic         miss_ready = 1'b1;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_stage = '0;
  logic [127:0] fill_data = '0;
  logic         fill_poison = 1'b0;
  logic         fill_last = 1'b0;
  logic         wb_ready = 1'b1;
  logic         wb_data_ready = 1'b1;
  logic         wb_done = 1'b0;
  logic [1:0]   wb_done_stage = '0;
  logic         ctl_walk = 1'b0;
  logic         ctl_flush = 1'b0;
  logic         ctl_bist = 1'b0;
  logic         ctl_hint_valid = 1'b0;
  logic         ctl_inject_arm = 1'b0;

  logic         rsp_valid;
  logic [1:0]   rsp_port;
  logic         rsp_write;
  logic [5:0]   rsp_id;
  logic [127:0] rsp_data;
  logic         rsp_err;
  logic         slot_req;
  logic         slot_replay;
  logic [1:0]   slot_port;
  logic         slot_stop;
  logic         miss_valid;
  logic [24:0]  miss_tag;
  logic [5:0]   miss_set;
  logic [1:0]   miss_stage;
  logic         wb_valid;
  logic [24:0]  wb_tag;
  logic [5:0]   wb_set;
  logic [1:0]   wb_stage;
  logic         wb_data_valid;
  logic [127:0] wb_data;
  logic         wb_poison;
  logic         wb_last;
  logic         sts_hint_ready;
  logic         sts_walk_done;
  logic         sts_flush_done;
  logic         sts_bist_done;
  logic [11:0]  sts_bist_fail;
  logic         sts_idle;
  logic         sts_inject_done;
  logic [2:0]   sts_corr;
  logic         sts_err_valid;
  logic         sts_err_poison;
  logic [24:0]  sts_err_tag;
  logic [5:0]   sts_err_set;
  logic [1:0]   sts_err_beat;
  logic         sts_tag_err;
  logic [1:0]   scan_out;

  rpc_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_port          (req_port),
    .req_id            (req_id),
    .req_tag           (req_tag),
    .req_set           (req_set),
    .req_beat          (req_beat),
    .req_wdata         (req_wdata),
    .slot_grant        (slot_grant),
    .slot_grant_replay (slot_grant_replay),
    .slot_grant_port   (slot_grant_port),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_write         (rsp_write),
    .rsp_id            (rsp_id),
    .rsp_data          (rsp_data),
    .rsp_err           (rsp_err),
    .slot_req          (slot_req),
    .slot_replay       (slot_replay),
    .slot_port         (slot_port),
    .slot_stop         (slot_stop),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_tag          (miss_tag),
    .miss_set          (miss_set),
    .miss_stage        (miss_stage),
    .fill_valid        (fill_valid),
    .fill_stage        (fill_stage),
    .fill_data         (fill_data),
    .fill_poison       (fill_poison),
    .fill_last         (fill_last),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_tag            (wb_tag),
    .wb_set            (wb_set),
    .wb_stage          (wb_stage),
    .wb_data_valid     (wb_data_valid),
    .wb_data_ready     (wb_data_ready),
    .wb_data           (wb_data),
    .wb_poison         (wb_poison),
    .wb_last           (wb_last),
    .wb_done           (wb_done),
    .wb_done_stage     (wb_done_stage),
    .ctl_walk          (ctl_walk),
    .ctl_flush         (ctl_flush),
    .ctl_bist          (ctl_bist),
    .ctl_hint_valid    (ctl_hint_valid),
    .ctl_hint_tag      (25'd0),
    .ctl_hint_set      (6'd0),
    .ctl_inject_arm    (ctl_inject_arm),
    .ctl_inject_kind   (3'd0),
    .ctl_inject_bit    (5'd0),
    .sts_hint_ready    (sts_hint_ready),
    .sts_walk_done     (sts_walk_done),
    .sts_flush_done    (sts_flush_done),
    .sts_bist_done     (sts_bist_done),
    .sts_bist_fail     (sts_bist_fail),
    .sts_idle          (sts_idle),
    .sts_inject_done   (sts_inject_done),
    .sts_corr          (sts_corr),
    .sts_err_valid     (sts_err_valid),
    .sts_err_poison    (sts_err_poison),
    .sts_err_tag       (sts_err_tag),
    .sts_err_set       (sts_err_set),
    .sts_err_beat      (sts_err_beat),
    .sts_tag_err       (sts_tag_err)
  );

  int errors = 0;
  int responses = 0;
  logic [127:0] last_data;

  // Control outputs, which must never be unknown once reset has acted
  logic [63:0] control;

  assign control = {rsp_valid, rsp_port, rsp_write, rsp_id, rsp_err, slot_req, slot_replay, slot_port,
                    slot_stop, miss_valid, miss_stage, wb_valid, wb_stage, wb_data_valid, wb_poison,
                    wb_last, sts_hint_ready, sts_walk_done, sts_flush_done, sts_bist_done,
                    sts_bist_fail, sts_idle, sts_inject_done, sts_corr, sts_err_valid,
                    sts_err_poison, sts_tag_err, scan_out};

  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && ((^control) === 1'bx)) begin
      errors++;
      $display("XCHECK FAIL unknown control output %b", control);
    end
    if (checking && ((^rsp_data) === 1'bx)) begin
      errors++;
      $display("XCHECK FAIL unknown rsp_data");
    end
    if (rsp_valid) begin
      responses++;
      last_data = rsp_data;
    end
  end

  // Slot grants in every cycle without a request, replays as asked
  always @(posedge clk) begin
    slot_grant <= slot_req && !req_valid;
    slot_grant_replay <= slot_replay;
    slot_grant_port <= slot_port;
  end

  // L2: fill beats a few cycles after each read, B a few cycles after W
  int fill_countdown = -1;
  int fill_beat = 0;
  logic [1:0] fill_line;
  int b_countdown = -1;
  int wb_beats = 0;
  logic [1:0] b_line;

  function automatic logic [127:0] line_beat(input logic [24:0] tag, input int beat);
    return {4{tag[7:0] ^ 8'h5a, 24'(beat)}};
  endfunction

  logic [24:0] fill_tag;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    fill_last <= 1'b0;
    wb_done <= 1'b0;
    if (miss_valid && miss_ready) begin
      fill_countdown = 4;
      fill_beat = 0;
      fill_line = miss_stage;
      fill_tag = miss_tag;
    end else if (fill_countdown > 0) begin
      fill_countdown--;
    end else if (fill_countdown == 0) begin
      fill_valid <= 1'b1;
      fill_stage <= fill_line;
      fill_data <= line_beat(fill_tag, fill_beat);
      fill_last <= (fill_beat == 3);
      fill_beat++;
      if (fill_beat == 4) fill_countdown = -1;
    end
    if (wb_data_valid && wb_data_ready) wb_beats++;
    if (wb_data_valid && wb_data_ready && wb_last) begin
      b_countdown = 3;
      b_line = wb_stage;
    end else if (b_countdown > 0) begin
      b_countdown--;
    end else if (b_countdown == 0) begin
      wb_done <= 1'b1;
      wb_done_stage <= b_line;
      b_countdown = -1;
    end
  end

  task automatic request(input logic write, input logic [24:0] tag, input logic [5:0] set, input logic [1:0] beat, input logic [127:0] data);
    int seen;
    seen = responses;
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_tag = tag;
    req_set = set;
    req_beat = beat;
    req_wdata = data;
    req_id = req_id + 6'd1;
    @(negedge clk);
    req_valid = 1'b0;
    req_wdata = 'x;
    repeat (200) begin
      if (responses == seen) @(negedge clk);
    end
    if (responses == seen) begin
      errors++;
      $display("XCHECK FAIL no response");
    end
  endtask

  task automatic pulse_walk();
    @(negedge clk);
    ctl_walk = 1'b1;
    @(negedge clk);
    ctl_walk = 1'b0;
    repeat (300) begin
      if (!sts_walk_done) @(negedge clk);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    pulse_walk();
    if (!sts_walk_done) begin
      errors++;
      $display("XCHECK FAIL walk did not end");
    end

    request(1'b0, 25'h21, 6'd4, 2'd1, '0);
    if (last_data !== line_beat(25'h21, 1)) begin
      errors++;
      $display("XCHECK FAIL miss returned %h", last_data);
    end
    request(1'b1, 25'h21, 6'd4, 2'd2, 128'hfeed);
    request(1'b0, 25'h21, 6'd4, 2'd2, '0);
    if (last_data !== 128'hfeed) begin
      errors++;
      $display("XCHECK FAIL hit returned %h", last_data);
    end
    request(1'b0, 25'h22, 6'd4, 2'd0, '0);

    @(negedge clk);
    ctl_flush = 1'b1;
    @(negedge clk);
    ctl_flush = 1'b0;
    repeat (2000) begin
      if (!sts_flush_done) @(negedge clk);
    end
    if (!sts_flush_done) begin
      errors++;
      $display("XCHECK FAIL flush did not end");
    end
    repeat (10) @(negedge clk);

    $display("responses %0d, write-back beats %0d", responses, wb_beats);
    if (wb_beats != 4) begin
      errors++;
      $display("XCHECK FAIL flush wrote back %0d beats, expected 4", wb_beats);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
