// ===========================================================================
// rpc_bank_miss.sv : miss entries, their sequence and the miss channel
// ===========================================================================

module rpc_bank_miss #(
  parameter int STAGING_LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Line and set lookup for the access in TD
  input  logic [24:0]  lookup_tag,
  input  logic [5:0]   lookup_set,
  output logic [3:0]   line_match,
  output logic [3:0]   line_waiting,
  output logic [3:0]   reserved,
  output logic [3:0]   victim_open,
  output logic         free_any,

  // Allocation at the end of TD, for the line looked up
  input  logic         alloc,
  input  logic         alloc_flush,
  input  logic         alloc_error,
  input  logic [1:0]   alloc_way,
  input  logic         alloc_victim_valid,
  input  logic         alloc_victim_dirty,
  input  logic [24:0]  alloc_victim_tag,
  input  logic [1:0]   alloc_stage,
  input  logic         alloc_write,
  input  logic [1:0]   alloc_port,
  input  logic [5:0]   alloc_id,
  input  logic [1:0]   alloc_beat,
  input  logic [127:0] alloc_wdata,
  output logic [3:0]   alloc_one,

  // Write hit to a victim that is not yet invalidated
  input  logic         victim_write,
  input  logic [3:0]   victim_write_match,

  // Operations offered for slots, and the one granted in S
  output logic [3:0]   op_inval,
  output logic [3:0]   op_evict,
  output logic [3:0]   op_fill,
  output logic [5:0]   entry_set    [4],
  output logic [1:0]   entry_way    [4],
  output logic [1:0]   entry_beat   [4],
  output logic [1:0]   entry_stage  [4],
  output logic [24:0]  entry_tag    [4],
  output logic [3:0]   entry_tag_parity,
  output logic         entry_write  [4],
  output logic [1:0]   entry_request_beat [4],
  output logic [127:0] entry_wdata  [4],
  output logic [3:0]   entry_dirty,
  output logic [3:0]   entry_valid,
  input  logic         consume,
  input  logic [1:0]   consume_entry,
  output logic [STAGING_LINES-1:0] release_lines,

  // Write-back record of a dirty victim, set in DECIDE
  output logic         record,
  output logic [1:0]   record_stage,
  output logic [24:0]  record_tag,
  output logic [5:0]   record_set,

  // Own replay
  output logic [3:0]   own_eligible,
  output logic [1:0]   own_port     [4],
  output logic [5:0]   own_id       [4],
  input  logic         own_start,
  input  logic [1:0]   own_start_entry,
  input  logic         own_done,
  input  logic [1:0]   own_outcome_entry,
  output logic [3:0]   replaying,
  output logic         stopping,

  // Held requests attached to each entry
  input  logic [3:0]   held_attached,
  input  logic         lookup_request,

  // Staging lines
  input  logic [2:0]   fill_count   [STAGING_LINES],
  input  logic [STAGING_LINES-1:0] wb_record_valid,
  input  logic [24:0]  wb_record_tag [STAGING_LINES],
  input  logic [5:0]   wb_record_set [STAGING_LINES],

  // Write-back channel
  output logic [3:0]   wb_request,
  output logic [24:0]  entry_victim_tag [4],
  input  logic         wb_take,
  input  logic [1:0]   wb_take_entry,
  input  logic         wb_finish,
  input  logic [1:0]   wb_finish_entry,

  // Miss channel
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [24:0]  miss_tag,
  output logic [5:0]   miss_set,
  output logic [1:0]   miss_stage,

  output logic         busy
);

  // Index width of a staging line number
  localparam int LINE_BITS = (STAGING_LINES > 2) ? 2 : 1;

  localparam logic [3:0] FREE   = 4'd0;
  localparam logic [3:0] NEW    = 4'd1;
  localparam logic [3:0] INVAL  = 4'd2;
  localparam logic [3:0] DECIDE = 4'd3;
  localparam logic [3:0] EVICT  = 4'd4;
  localparam logic [3:0] WB     = 4'd5;
  localparam logic [3:0] WBBUSY = 4'd6;
  localparam logic [3:0] READ   = 4'd7;
  localparam logic [3:0] ISSUE  = 4'd8;
  localparam logic [3:0] FILL   = 4'd9;
  localparam logic [3:0] OWN    = 4'd10;
  localparam logic [3:0] REPLAY = 4'd11;

  logic [3:0]   state_q  [4];
  logic [3:0]   state_d  [4];
  logic [3:0]   flush_q;
  logic [24:0]  tag_q    [4];
  logic [5:0]   set_q    [4];
  logic [1:0]   way_q    [4];
  logic [3:0]   dirty_q;
  logic [24:0]  vtag_q   [4];
  logic [1:0]   stage_q  [4];
  logic [1:0]   beat_q   [4];
  logic [3:0]   flight_q;
  logic         write_q  [4];
  logic [1:0]   port_q   [4];
  logic [5:0]   id_q     [4];
  logic [1:0]   rbeat_q  [4];
  logic [127:0] wdata_q  [4];

  logic [3:0]   valid;
  logic [3:0]   free_one;
  logic         vvalid_q [4];
  logic [3:0]   error_q;
  logic [3:0]   parity_q;
  logic [3:0]   dropped;
  logic [3:0]   consumed;
  logic [3:0]   taken;
  logic [3:0]   finished;
  logic [3:0]   issued;
  logic [3:0]   accepted;
  logic [3:0]   beat_load;
  logic [1:0]   beat_d   [4];
  logic [3:0]   waiting_record;

  logic         channel_free;
  logic [3:0]   issue_one;
  logic [1:0]   issue_entry;
  logic [1:0]   channel_entry_q;

  // Lookup
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      valid[entry] = (state_q[entry] != FREE);
      dropped[entry] = (state_q[entry] == NEW) && error_q[entry];
      line_match[entry] = valid[entry] && !dropped[entry] && !flush_q[entry] && (tag_q[entry] == lookup_tag) && (set_q[entry] == lookup_set);
      line_waiting[entry] = line_match[entry] && (state_q[entry] != OWN) && (state_q[entry] != REPLAY);
    end
  end

  always_comb begin
    reserved = '0;
    victim_open = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (valid[entry] && (set_q[entry] == lookup_set)) begin
        reserved[way_q[entry]] = 1'b1;
      end
      if (((state_q[entry] == INVAL) || (state_q[entry] == NEW)) && (set_q[entry] == lookup_set)) begin
        victim_open[way_q[entry]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_one = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_one = '0;
        free_one[entry] = 1'b1;
      end
    end
  end

  assign alloc_one = alloc ? free_one : 4'b0000;

  assign free_any = ~(&valid);
  assign busy = |valid;

  // Operations offered
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      op_inval[entry] = (state_q[entry] == INVAL);
      op_evict[entry] = (state_q[entry] == EVICT);
      op_fill[entry] = (state_q[entry] == FILL) && (fill_count[stage_q[entry][LINE_BITS-1:0]] > {1'b0, beat_q[entry]});
      entry_set[entry] = set_q[entry];
      entry_way[entry] = way_q[entry];
      entry_beat[entry] = beat_q[entry];
      entry_stage[entry] = stage_q[entry];
      entry_tag[entry] = tag_q[entry];
      entry_tag_parity[entry] = parity_q[entry];
      entry_write[entry] = write_q[entry];
      entry_request_beat[entry] = rbeat_q[entry];
      entry_wdata[entry] = wdata_q[entry];
      entry_victim_tag[entry] = vtag_q[entry];
      own_port[entry] = port_q[entry];
      own_id[entry] = id_q[entry];
      own_eligible[entry] = (state_q[entry] == OWN) && !flight_q[entry];
      replaying[entry] = (state_q[entry] == REPLAY);
      wb_request[entry] = (state_q[entry] == WB);
    end
  end

  assign entry_dirty = dirty_q;
  assign entry_valid = valid;
  assign stopping = |(own_eligible | flight_q | replaying);

  assign consumed = consume ? (4'b0001 << consume_entry) : 4'b0000;
  // The handshake inputs of the two channels reach only their own
  // registers. An entry sees a finished write-back or an accepted read one
  // edge later.
  logic [3:0] finished_q;
  logic [3:0] accepted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_q <= 4'b0000;
      accepted_q <= 4'b0000;
    end else begin
      finished_q <= wb_finish ? (4'b0001 << wb_finish_entry) : 4'b0000;
      accepted_q <= (miss_valid && miss_ready) ? (4'b0001 << channel_entry_q) : 4'b0000;
    end
  end

  assign taken = wb_take ? (4'b0001 << wb_take_entry) : 4'b0000;
  assign finished = finished_q;

  // Miss channel
  //
  // A read waits while any staging line still waits for the B response of
  // a write-back of the same line.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      waiting_record[entry] = 1'b0;
      for (int line = 0; line < STAGING_LINES; line++) begin
        if (wb_record_valid[line] && (wb_record_tag[line] == tag_q[entry]) && (wb_record_set[line] == set_q[entry])) begin
          waiting_record[entry] = 1'b1;
        end
      end
    end
  end

  assign channel_free = !miss_valid;

  always_comb begin
    issue_one = '0;
    issue_entry = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      if ((state_q[entry] == READ) && !waiting_record[entry] && channel_free) begin
        issue_one = '0;
        issue_one[entry] = 1'b1;
        issue_entry = 2'(entry);
      end
    end
  end

  assign issued = issue_one;
  assign accepted = accepted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (miss_valid) begin
      miss_valid <= !miss_ready;
    end else begin
      miss_valid <= |issue_one;
    end
  end

  always_ff @(posedge clk) begin
    if (|issue_one) begin
      channel_entry_q <= issue_entry;
      miss_tag <= tag_q[issue_entry];
      miss_set <= set_q[issue_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_stage <= 2'd0;
    end else if (|issue_one) begin
      miss_stage <= stage_q[issue_entry];
    end
  end

  // Entry sequence
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      state_d[entry] = state_q[entry];
      beat_load[entry] = 1'b0;
      beat_d[entry] = beat_q[entry] + 2'd1;
      case (state_q[entry])
        NEW: begin
          if (error_q[entry]) begin
            state_d[entry] = FREE;
          end else if (flush_q[entry] || vvalid_q[entry]) begin
            state_d[entry] = INVAL;
          end else begin
            state_d[entry] = READ;
          end
        end
        INVAL: begin
          if (consumed[entry]) begin
            state_d[entry] = DECIDE;
          end
        end
        DECIDE: begin
          state_d[entry] = dirty_q[entry] ? EVICT : READ;
          beat_load[entry] = 1'b1;
          beat_d[entry] = 2'd1;
        end
        EVICT: begin
          if (consumed[entry]) begin
            beat_load[entry] = 1'b1;
            if (beat_q[entry] == 2'd3) begin
              state_d[entry] = WB;
            end
          end
        end
        WB: begin
          if (taken[entry]) begin
            state_d[entry] = WBBUSY;
          end
        end
        WBBUSY: begin
          if (finished[entry]) begin
            state_d[entry] = flush_q[entry] ? FREE : READ;
          end
        end
        READ: begin
          if (issued[entry]) begin
            state_d[entry] = ISSUE;
          end
        end
        ISSUE: begin
          if (accepted[entry]) begin
            state_d[entry] = FILL;
            beat_load[entry] = 1'b1;
            beat_d[entry] = 2'd0;
          end
        end
        FILL: begin
          if (consumed[entry]) begin
            beat_load[entry] = 1'b1;
            if (beat_q[entry] == 2'd3) begin
              state_d[entry] = OWN;
            end
          end
        end
        OWN: begin
          if (own_done && (own_outcome_entry == 2'(entry))) begin
            state_d[entry] = REPLAY;
          end
        end
        REPLAY: begin
          if (!held_attached[entry] && !(lookup_request && line_match[entry])) begin
            state_d[entry] = FREE;
          end
        end
        default: begin
          state_d[entry] = FREE;
        end
      endcase

      // Allocation comes last from TD, so it is the final choice
      if (alloc_one[entry]) begin
        state_d[entry] = NEW;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n) begin
        state_q[entry] <= FREE;
      end else begin
        state_q[entry] <= state_d[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (beat_load[entry]) beat_q[entry] <= beat_d[entry];
    end
  end

  // Entry fields
  //
  // The free entry that the next allocation takes loads its fields in every
  // cycle, so only its state waits for the allocation decision of TD. That
  // decision leaves out the tag parity check, the deepest term of TD. NEW
  // then frees an entry whose set was in error, whose access stage E has
  // answered with an error, and otherwise picks the first step from the
  // registered victim.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (free_one[entry]) begin
        flush_q[entry] <= alloc_flush;
        vvalid_q[entry] <= alloc_victim_valid;
        error_q[entry] <= alloc_error;
        parity_q[entry] <= ^lookup_tag;
        tag_q[entry] <= lookup_tag;
        set_q[entry] <= lookup_set;
        way_q[entry] <= alloc_way;
        vtag_q[entry] <= alloc_victim_tag;
        stage_q[entry] <= alloc_stage;
        write_q[entry] <= alloc_write;
        port_q[entry] <= alloc_port;
        id_q[entry] <= alloc_id;
        rbeat_q[entry] <= alloc_beat;
        wdata_q[entry] <= alloc_wdata;
      end
    end
  end

  // Victim dirty flag
  //
  // Until the invalidating tag write, a write hit to the victim way lands in
  // this flag rather than in a pending mark.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (free_one[entry]) begin
        dirty_q[entry] <= alloc_flush || alloc_victim_dirty;
      end else if (victim_write && victim_write_match[way_q[entry]] && ((state_q[entry] == INVAL) || (state_q[entry] == NEW)) && (set_q[entry] == lookup_set)) begin
        dirty_q[entry] <= 1'b1;
      end
    end
  end

  // Own replay in flight
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n) begin
        flight_q[entry] <= 1'b0;
      end else if (own_start && (own_start_entry == 2'(entry))) begin
        flight_q[entry] <= 1'b1;
      end else if (own_done && (own_outcome_entry == 2'(entry))) begin
        flight_q[entry] <= 1'b0;
      end
    end
  end

  // Write-back record and staging line release
  always_comb begin
    record = 1'b0;
    record_stage = '0;
    record_tag = '0;
    record_set = '0;
    release_lines = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if ((state_q[entry] == DECIDE) && dirty_q[entry]) begin
        record = 1'b1;
        record_stage = stage_q[entry];
        record_tag = vtag_q[entry];
        record_set = set_q[entry];
      end
      if (consumed[entry] && (state_q[entry] == FILL) && (beat_q[entry] == 2'd3)) begin
        release_lines[stage_q[entry][LINE_BITS-1:0]] = 1'b1;
      end
      if (finished[entry] && flush_q[entry]) begin
        release_lines[stage_q[entry][LINE_BITS-1:0]] = 1'b1;
      end
      if (dropped[entry]) begin
        release_lines[stage_q[entry][LINE_BITS-1:0]] = 1'b1;
      end
    end
  end

endmodule
