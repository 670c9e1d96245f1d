// ===========================================================================
// l2_memory.sv : small AXI4 L2 for the four-state and BIST runs
// ===========================================================================

`timescale 1ns / 1ps

module l2_memory #(
  parameter int LINES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wuser,
  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         ruser
);

  // Lines written back are kept; every other line reads as its address.
  logic [33:0]  line_address [LINES];
  logic [127:0] line_beat    [LINES][4];
  int           lines_used;
  int           written_beats;
  int           unknown_beats;

  function automatic logic [127:0] background(input logic [33:0] line, input int beat);
    return {line[31:0] ^ 32'h5a5a_0000, line[31:0] + 32'(beat), ~line[31:0], 32'(beat) << 28 | line[27:0]};
  endfunction

  function automatic int find(input logic [33:0] line);
    for (int index = 0; index < lines_used; index++) begin
      if (line_address[index] == line) return index;
    end
    return -1;
  endfunction

  function automatic logic [127:0] read_beat(input logic [33:0] line, input int beat);
    int index;
    index = find(line);
    if (index < 0) return background(line, beat);
    return line_beat[index][beat];
  endfunction

  // Write bursts, one at a time in address order
  logic         aw_held;
  logic [4:0]   aw_id;
  logic [33:0]  aw_line;
  int           w_beat;
  int           b_countdown;

  assign awready = rst_n && !aw_held;
  int           slot;

  assign wready = rst_n && aw_held && b_countdown < 0 && !bvalid;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_beat <= 0;
      b_countdown <= -1;
      bvalid <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        aw_held <= 1'b1;
        aw_id <= awid;
        aw_line <= awaddr[39:6];
      end
      if (wvalid && wready) begin
        if ((^wdata) === 1'bx) unknown_beats++;
        slot = find(aw_line);
        if (slot < 0) begin
          slot = lines_used;
          line_address[slot] = aw_line;
          lines_used++;
        end
        line_beat[slot][w_beat] = wdata;
        written_beats++;
        w_beat <= w_beat + 1;
        if (wlast) begin
          w_beat <= 0;
          b_countdown <= 3;
        end
      end
      if (b_countdown > 0) b_countdown <= b_countdown - 1;
      if (b_countdown == 0 && !bvalid) begin
        bvalid <= 1'b1;
        bid <= aw_id;
        bresp <= 2'b00;
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
        aw_held <= 1'b0;
        b_countdown <= -1;
      end
    end
  end

  // Read bursts, one at a time, four beats a few cycles after the address
  logic         ar_held;
  logic [4:0]   ar_id;
  logic [33:0]  ar_line;
  int           r_beat;
  int           r_countdown;

  assign arready = rst_n && !ar_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      r_countdown <= -1;
    end else begin
      if (arvalid && arready) begin
        ar_held <= 1'b1;
        ar_id <= arid;
        ar_line <= araddr[39:6];
        r_beat <= 0;
        r_countdown <= 4;
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (rlast) ar_held <= 1'b0;
      end
      if (r_countdown > 0) begin
        r_countdown <= r_countdown - 1;
      end else if (r_countdown == 0 && (!rvalid || rready)) begin
        rvalid <= 1'b1;
        rid <= ar_id;
        rdata <= read_beat(ar_line, r_beat);
        rlast <= (r_beat == 3);
        r_beat <= r_beat + 1;
        if (r_beat == 3) r_countdown <= -1;
      end
    end
  end

  initial begin
    lines_used = 0;
    written_beats = 0;
    unknown_beats = 0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    ruser = 1'b0;
  end

endmodule
