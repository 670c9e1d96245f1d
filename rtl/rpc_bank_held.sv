// ===========================================================================
// rpc_bank_held.sv : held-request queue and replay candidate
// ===========================================================================

module rpc_bank_held (
  input  logic         clk,
  input  logic         rst_n,

  // Line lookup for the access in TD
  input  logic [24:0]  lookup_tag,
  input  logic [5:0]   lookup_set,
  output logic [7:0]   lookup_match,

  // Enqueue of a new request at the end of TD
  input  logic         enqueue,
  input  logic         stop_enqueue,
  input  logic         stop_finish,
  input  logic         enqueue_write,
  input  logic [1:0]   enqueue_port,
  input  logic [5:0]   enqueue_id,
  input  logic [1:0]   enqueue_beat,
  input  logic [127:0] enqueue_wdata,
  input  logic [3:0]   enqueue_attach,

  // Outcome of a replay at the end of TD
  input  logic         finish,
  input  logic         outcome,
  input  logic [2:0]   outcome_index,
  input  logic         attach,
  input  logic [3:0]   attach_entry,

  // Miss entries: own replays and the state held entries wait for
  input  logic [3:0]   own_eligible,
  input  logic [1:0]   own_port [4],
  input  logic [3:0]   entry_replaying,
  input  logic         resources_free,
  output logic [3:0]   attached,

  // Replay candidate, started by a replay grant in S
  input  logic         start,
  output logic         candidate_next,
  output logic         candidate_valid,
  output logic         candidate_own,
  output logic [2:0]   candidate_index,
  output logic [1:0]   candidate_port,

  // Request of the candidate for stage S
  output logic         read_write,
  output logic [1:0]   read_port,
  output logic [5:0]   read_id,
  output logic [24:0]  read_tag,
  output logic [5:0]   read_set,
  output logic [1:0]   read_beat,
  output logic [127:0] read_wdata,

  output logic         crowded_next,
  output logic         occupied
);

  localparam int DEPTH = 8;
  localparam int THRESHOLD = 2;
  localparam int SOURCES = DEPTH + 4;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] flight_q;
  logic [DEPTH-1:0] older_q   [DEPTH];
  logic [3:0]       attach_q  [DEPTH];
  logic             write_q   [DEPTH];
  logic [1:0]       port_q    [DEPTH];
  logic [5:0]       id_q      [DEPTH];
  logic [24:0]      tag_q     [DEPTH];
  logic [5:0]       set_q     [DEPTH];
  logic [1:0]       beat_q    [DEPTH];
  logic [127:0]     wdata_q   [DEPTH];

  logic [DEPTH-1:0] free_one;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] finish_one;
  logic [DEPTH-1:0] outcome_one;
  logic [DEPTH-1:0] start_one;
  logic [DEPTH-1:0] eligible;
  logic [3:0]       count;

  // Line lookup
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      lookup_match[entry] = valid_q[entry] && (tag_q[entry] == lookup_tag) && (set_q[entry] == lookup_set);
    end
  end

  // Lowest free entry takes the enqueue
  always_comb begin
    free_one = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_one = '0;
        free_one[entry] = 1'b1;
      end
    end
  end

  assign load = enqueue ? free_one : '0;
  assign outcome_one = DEPTH'(1) << outcome_index;
  assign finish_one = finish ? outcome_one : '0;
  assign start_one = (start && !candidate_own) ? (DEPTH'(1) << candidate_index) : '0;

  // Entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~finish_one) | load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= '0;
    end else if (start || outcome) begin
      flight_q <= (flight_q & ~(outcome ? outcome_one : '0)) | start_one;
    end
  end

  // Older entries of the same line, and the attached miss entry
  //
  // The free entry that the next enqueue takes loads its fields in every
  // cycle, so only its valid bit waits for the enqueue decision of TD. An
  // older entry stops counting once its valid bit falls, and its bit is
  // cleared everywhere before its slot is used again.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (free_one[entry]) begin
        older_q[entry] <= lookup_match;
      end else if (|(older_q[entry] & free_one)) begin
        older_q[entry] <= older_q[entry] & ~free_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (free_one[entry]) begin
        attach_q[entry] <= enqueue_attach;
      end else if (attach && lookup_match[entry]) begin
        attach_q[entry] <= attach_entry;
      end
    end
  end

  // Request storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (free_one[entry]) begin
        write_q[entry] <= enqueue_write;
        port_q[entry] <= enqueue_port;
        id_q[entry] <= enqueue_id;
        tag_q[entry] <= lookup_tag;
        set_q[entry] <= lookup_set;
        beat_q[entry] <= enqueue_beat;
        wdata_q[entry] <= enqueue_wdata;
      end
    end
  end

  // Eligibility
  //
  // An attached entry waits for its miss entry to reach REPLAY. An
  // unattached one waits for an entry and a staging line to try its miss.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic ready;
      ready = (|attach_q[entry]) ? (|(attach_q[entry] & entry_replaying)) : resources_free;
      eligible[entry] = valid_q[entry] && !flight_q[entry] && ((older_q[entry] & valid_q) == '0) && ready;
    end
  end

  always_comb begin
    for (int owner = 0; owner < 4; owner++) begin
      attached[owner] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        attached[owner] = attached[owner] | (valid_q[entry] & attach_q[entry][owner]);
      end
    end
  end

  // Replay candidate
  //
  // Sources 0 to 3 are the miss entries' own requests and 4 to 11 the held
  // entries. The choice is round-robin from the source after the last one
  // started. It uses registered state only, and after a start the candidate
  // stays empty for one cycle, so the grant inputs reach only the valid bit.
  logic [SOURCES-1:0] sources;
  logic [SOURCES-1:0] above;
  logic [3:0]         pointer_q;
  logic [3:0]         started_source;
  logic [3:0]         pick;
  logic               pick_valid;
  logic               pick_own;
  logic [2:0]         pick_index;
  logic [1:0]         pick_port;

  assign started_source = candidate_own ? {2'b00, candidate_index[1:0]} : (4'd4 + {1'b0, candidate_index});

  always_comb begin
    sources = {eligible, own_eligible};
    above = sources & ~((SOURCES'(1) << pointer_q) - SOURCES'(1));
  end

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (sources[source]) begin
        pick = 4'(source);
        pick_valid = 1'b1;
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (above[source]) begin
        pick = 4'(source);
      end
    end
  end

  assign candidate_next = pick_valid && !start;
  assign pick_own = (pick < 4'd4);
  assign pick_index = pick_own ? {1'b0, pick[1:0]} : 3'(pick - 4'd4);
  assign pick_port = pick_own ? own_port[pick[1:0]] : port_q[pick_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      candidate_own <= pick_own;
      candidate_index <= pick_index;
    end
  end

  // The port drives slot_port, so it is reset like the other outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_port <= 2'd0;
    end else if (pick_valid) begin
      candidate_port <= pick_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (start) begin
      pointer_q <= (started_source == 4'(SOURCES - 1)) ? 4'd0 : (started_source + 4'd1);
    end
  end

  // Request of the candidate
  assign read_write = write_q[candidate_index];
  assign read_port = port_q[candidate_index];
  assign read_id = id_q[candidate_index];
  assign read_tag = tag_q[candidate_index];
  assign read_set = set_q[candidate_index];
  assign read_beat = beat_q[candidate_index];
  assign read_wdata = wdata_q[candidate_index];

  // Occupancy and stop
  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + 4'(valid_q[entry]);
    end
  end

  // Count after this edge of at least THRESHOLD, written out so that the
  // late enqueue and finish estimates pass two gates only. The two never
  // come together, because each follows the one access in TD.
  assign crowded_next = (count >= 4'(THRESHOLD + 1)) || ((count == 4'(THRESHOLD)) && !stop_finish) || ((count == 4'(THRESHOLD - 1)) && stop_enqueue);
  assign occupied = |valid_q;

  // Armed by the first reset, like the bank's own assertions
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The stop threshold leaves room for every request still on its way
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && enqueue) begin
      assert (!(&valid_q)) else $error("held-request queue overflow");
    end
  end

endmodule
