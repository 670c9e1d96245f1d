// ===========================================================================
// rpc_bank_bist.sv : March C- test of the bank's twelve macros
// ===========================================================================

module rpc_bank_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         clear,

  // Macro control while running, shared by all twelve macros
  output logic         active,
  output logic         write,
  output logic [7:0]   address,
  output logic         tag_enable,
  output logic [127:0] pattern,

  // Read data of every macro
  input  logic [127:0] data_read  [4],
  input  logic [31:0]  check_read [4],
  input  logic [27:0]  tag_read   [4],

  output logic         done,
  output logic [11:0]  fail
);

  // Elements: 0 up w(d), 1 up r(d) w(~d), 2 up r(~d) w(d), 3 down r(d) w(~d),
  // 4 down r(~d) w(d), 5 up r(d). Pass 0 uses a solid background and pass 1
  // a checkerboard.
  logic       active_q;
  logic       pass_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       phase_q;
  logic       ending_q;

  logic       read_op;
  logic       write_op;
  logic       down;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic [2:0] next_element;
  logic       inverse;
  logic [127:0] background;

  assign read_op = ((element_q != 3'd0) && (element_q != 3'd5) && !phase_q) || (element_q == 3'd5);
  assign write_op = !read_op;
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_op = (element_q == 3'd0) || (element_q == 3'd5) || phase_q;
  assign last_address = down ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_element = (element_q == 3'd5);
  assign next_element = last_element ? 3'd0 : (element_q + 3'd1);

  // Reads of elements 2 and 4 and writes of elements 1 and 3 use ~d
  assign inverse = read_op ? ((element_q == 3'd2) || (element_q == 3'd4)) : ((element_q == 3'd1) || (element_q == 3'd3));
  assign background = pass_q ? ({64{2'b10}} ^ {128{address_q[0]}}) : 128'd0;

  assign active = active_q;
  assign write = active_q && write_op;
  assign address = address_q;
  assign tag_enable = active_q && (address_q[7:6] == 2'b00);
  assign pattern = background ^ {128{inverse}};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start || (active_q && last_op && last_address && last_element && pass_q)) begin
      active_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      phase_q <= 1'b0;
    end else if (active_q) begin
      if (!last_op) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (last_address) begin
          element_q <= next_element;
          address_q <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;
          if (last_element) begin
            pass_q <= 1'b1;
          end
        end else begin
          address_q <= down ? (address_q - 8'd1) : (address_q + 8'd1);
        end
      end
    end
  end

  // Compare in the cycle after each read, against the pattern rebuilt from
  // the three bits that shape it
  logic         compare_q;
  logic         tag_compare_q;
  logic         inverse_q;
  logic         checker_q;
  logic         odd_q;
  logic [127:0] expected;
  logic [11:0]  mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      tag_compare_q <= 1'b0;
    end else begin
      compare_q <= active_q && read_op;
      tag_compare_q <= tag_enable && read_op;
    end
  end

  always_ff @(posedge clk) begin
    if (active_q && read_op) begin
      inverse_q <= inverse;
      checker_q <= pass_q;
      odd_q <= address_q[0];
    end
  end

  assign expected = (checker_q ? ({64{2'b10}} ^ {128{odd_q}}) : 128'd0) ^ {128{inverse_q}};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      mismatch[3 * way] = compare_q && (data_read[way] != expected);
      mismatch[3 * way + 1] = compare_q && (check_read[way] != expected[31:0]);
      mismatch[3 * way + 2] = tag_compare_q && (tag_read[way] != expected[27:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start || (|mismatch)) begin
      fail <= start ? 12'd0 : (fail | mismatch);
    end
  end

  // Done one cycle after the last read, for its compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending_q <= 1'b0;
    end else begin
      ending_q <= active_q && last_op && last_address && last_element && pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear || ending_q) begin
      done <= !clear;
    end
  end

endmodule
