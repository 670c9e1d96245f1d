// ===========================================================================
// rpc_bank_stage.sv : staging lines and the write-back channel
// ===========================================================================

module rpc_bank_stage #(
  parameter int STAGING_LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Allocation at the end of TD, release by the miss entry
  output logic         free_any,
  output logic [1:0]   free_index,
  input  logic         alloc,
  input  logic [STAGING_LINES-1:0] release_lines,

  // Write-back records
  input  logic         record,
  input  logic [1:0]   record_stage,
  input  logic [24:0]  record_tag,
  input  logic [5:0]   record_set,
  input  logic         wb_done,
  input  logic [1:0]   wb_done_stage,
  output logic [STAGING_LINES-1:0] record_valid,
  output logic [24:0]  record_line_tag [STAGING_LINES],
  output logic [5:0]   record_line_set [STAGING_LINES],

  // Fill beats
  input  logic         fill_valid,
  input  logic [1:0]   fill_stage,
  input  logic [127:0] fill_data,
  input  logic         fill_poison,
  output logic [2:0]   fill_count [STAGING_LINES],

  // Eviction beats from stage E
  input  logic         evict,
  input  logic [1:0]   evict_stage,
  input  logic [1:0]   evict_beat,
  input  logic [127:0] evict_data,
  input  logic         evict_poison,

  // One read port: a fill slot in S, else the write-back channel
  input  logic         fill_read,
  input  logic [1:0]   fill_read_stage,
  input  logic [1:0]   fill_read_beat,
  output logic [127:0] read_data,
  output logic         read_poison,

  // Write-back channel
  input  logic [3:0]   wb_request,
  input  logic [24:0]  entry_victim_tag [4],
  input  logic [5:0]   entry_set        [4],
  input  logic [1:0]   entry_stage      [4],
  output logic         wb_take,
  output logic [1:0]   wb_take_entry,
  output logic         wb_finish,
  output logic [1:0]   wb_finish_entry,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [24:0]  wb_tag,
  output logic [5:0]   wb_set,
  output logic [1:0]   wb_stage,
  output logic         wb_data_valid,
  input  logic         wb_data_ready,
  output logic [127:0] wb_data,
  output logic         wb_poison,
  output logic         wb_last,

  output logic         busy
);

  // Index width of a staging line number
  localparam int LINE_BITS = (STAGING_LINES > 2) ? 2 : 1;

  logic [127:0] data_q   [STAGING_LINES][4];
  logic [3:0]   poison_q [STAGING_LINES];
  logic [STAGING_LINES-1:0] busy_q;
  logic [2:0]   count_q  [STAGING_LINES];
  logic [STAGING_LINES-1:0] record_q;
  logic [24:0]  record_tag_q [STAGING_LINES];
  logic [5:0]   record_set_q [STAGING_LINES];

  logic [STAGING_LINES-1:0] free;
  logic [STAGING_LINES-1:0] take;
  logic [STAGING_LINES-1:0] filling;
  logic [1:0]   fill_beat;

  // Allocation
  assign free = ~busy_q & ~record_q;
  assign free_any = |free;

  always_comb begin
    free_index = '0;
    for (int line = STAGING_LINES - 1; line >= 0; line--) begin
      if (free[line]) begin
        free_index = 2'(line);
      end
    end
  end

  always_comb begin
    take = '0;
    if (alloc) begin
      take[free_index[LINE_BITS-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else if (alloc || (|release_lines)) begin
      busy_q <= (busy_q & ~release_lines) | take;
    end
  end

  // Write-back records
  always_ff @(posedge clk) begin
    for (int line = 0; line < STAGING_LINES; line++) begin
      if (!rst_n) begin
        record_q[line] <= 1'b0;
      end else if (record && (record_stage == 2'(line))) begin
        record_q[line] <= 1'b1;
      end else if (wb_done && (wb_done_stage == 2'(line))) begin
        record_q[line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < STAGING_LINES; line++) begin
      if (record && (record_stage == 2'(line))) begin
        record_tag_q[line] <= record_tag;
        record_set_q[line] <= record_set;
      end
    end
  end

  assign record_valid = record_q;

  always_comb begin
    for (int line = 0; line < STAGING_LINES; line++) begin
      record_line_tag[line] = record_tag_q[line];
      record_line_set[line] = record_set_q[line];
      fill_count[line] = count_q[line];
    end
  end

  // Fill beats
  //
  // Beats of one read arrive in address order, so the count names the beat.
  assign fill_beat = count_q[fill_stage[LINE_BITS-1:0]][1:0];

  always_comb begin
    filling = '0;
    if (fill_valid) begin
      filling[fill_stage[LINE_BITS-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < STAGING_LINES; line++) begin
      if (free[line]) begin
        count_q[line] <= '0;
      end else if (filling[line]) begin
        count_q[line] <= count_q[line] + 3'd1;
      end
    end
  end


  // Beat storage
  always_ff @(posedge clk) begin
    for (int line = 0; line < STAGING_LINES; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        logic from_fill;
        logic from_evict;
        from_fill = filling[line] && (fill_beat == 2'(beat));
        from_evict = evict && (evict_stage == 2'(line)) && (evict_beat == 2'(beat));
        if (from_fill || from_evict) begin
          data_q[line][beat] <= from_evict ? evict_data : fill_data;
          poison_q[line][beat] <= from_evict ? evict_poison : fill_poison;
        end
      end
    end
  end

  // Write-back channel
  //
  // The address goes first and the four beats follow in order. The beats
  // share the read port with fill slots, which take it in S and cannot
  // wait, so a beat is loaded only in a cycle without a fill slot. The last
  // eviction beat lands in the staging line two cycles after its slot, and
  // the channel loads beat 3 no earlier than five cycles after taking the
  // entry, so it never reads a beat before it has landed.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] BEATS = 2'd2;

  logic [1:0] channel_q;
  logic [1:0] channel_entry_q;
  logic [1:0] next_q;
  logic       loaded_q;
  logic       load_beat;
  logic [1:0] read_stage;
  logic [1:0] read_beat;

  assign read_stage = fill_read ? fill_read_stage : wb_stage;
  assign read_beat = fill_read ? fill_read_beat : next_q;
  assign read_data = data_q[read_stage[LINE_BITS-1:0]][read_beat];
  assign read_poison = poison_q[read_stage[LINE_BITS-1:0]][read_beat];

  always_comb begin
    wb_take_entry = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (wb_request[entry]) begin
        wb_take_entry = 2'(entry);
      end
    end
  end

  assign wb_take = (channel_q == IDLE) && (|wb_request);
  assign wb_finish = wb_data_valid && wb_data_ready && wb_last;
  assign wb_finish_entry = channel_entry_q;
  assign load_beat = (channel_q == BEATS) && !loaded_q && (!wb_data_valid || wb_data_ready) && !fill_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_q <= IDLE;
    end else begin
      case (channel_q)
        IDLE: begin
          if (wb_take) channel_q <= ADDRESS;
        end
        ADDRESS: begin
          if (wb_ready) channel_q <= BEATS;
        end
        default: begin
          if (wb_finish) channel_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take) begin
      channel_entry_q <= wb_take_entry;
      wb_tag <= entry_victim_tag[wb_take_entry];
      wb_set <= entry_set[wb_take_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_stage <= 2'd0;
    end else if (wb_take) begin
      wb_stage <= entry_stage[wb_take_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (wb_take || wb_ready) begin
      wb_valid <= wb_take;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take || load_beat) begin
      next_q <= wb_take ? 2'd0 : (next_q + 2'd1);
      loaded_q <= !wb_take && (next_q == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_data_valid <= 1'b0;
    end else if (load_beat || wb_data_ready) begin
      wb_data_valid <= load_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      wb_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_poison <= 1'b0;
      wb_last <= 1'b0;
    end else if (load_beat) begin
      wb_poison <= read_poison;
      wb_last <= (next_q == 2'd3);
    end
  end

  assign busy = |(busy_q | record_q);

endmodule
