// ===========================================================================
// rpc_tb_ring.sv : register ring master and node checks
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_ring
  import rpc_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        in_valid,
  output logic        in_resp,
  output logic        in_write,
  output logic [3:0]  in_hop,
  output logic [7:0]  in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_resp,
  input  logic        out_write,
  input  logic [3:0]  out_hop,
  input  logic [7:0]  out_addr,
  input  logic [31:0] out_data
);

  typedef struct {
    bit        valid;
    bit        resp;
    bit        write;
    bit [3:0]  hop;
    bit [7:0]  addr;
    bit [31:0] data;
    int        seq;
  } packet_t;

  packet_t sent;

  function automatic void finish_command(int seq, bit dropped, bit [31:0] data);
    if (seq < 0)
      return;
    ring_res_dropped[seq] = dropped;
    ring_res_data[seq] = data;
    ring_res_edge[seq] = ring_cycle;
    ring_res_done[seq] = 1;
  endfunction

  function automatic string packet_text(bit valid, bit resp, bit write, bit [3:0] hop, bit [7:0] addr, bit [31:0] data);
    return $sformatf("valid=%0d resp=%0d write=%0d hop=%0d addr=%h data=%h", valid, resp, write, hop, addr, data);
  endfunction

  // ---------------------------------------------------------------------------
  // Output of the packet sent one cycle earlier
  // ---------------------------------------------------------------------------

  function automatic void check_output();
    bit        either;
    bit        exact;
    bit        executed;
    bit [3:0]  hop;
    string     seen;
    string     expected;
    seen = packet_text(out_valid, out_resp, out_write, out_hop, out_addr, out_data);

    if (!ring_ever_reset)
      return;

    // in reset at the last edge
    if (ring_rst_at_edge) begin
      if (!ring_rst_first_edge && out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high during ring_rst_n: %s", seen));
      if (out_valid !== 1'b1 || !sent.valid)
        finish_command(sent.seq, 1, 0);
      else
        finish_command(sent.seq, 0, out_data);
      return;
    end

    // just released, or asserted since the edge: a packet may be dropped
    either = ring_cycle <= ring_rel_edge + 4 || ctl_ring_rst_n !== 1'b1;

    if (!sent.valid) begin
      if (out_valid !== 1'b0)
        fail($sformatf("ring node sent a packet after an empty slot: %s", seen));
      return;
    end
    if (out_valid !== 1'b1) begin
      if (!either)
        fail($sformatf("ring packet lost: sent %s", packet_text(sent.valid, sent.resp, sent.write, sent.hop, sent.addr, sent.data)));
      finish_command(sent.seq, 1, 0);
      return;
    end

    executed = !sent.resp && sent.hop == 0;
    hop = executed ? 4'h0 : sent.hop - (sent.resp ? 4'h0 : 4'h1);
    exact = out_resp === (sent.resp || executed) && out_write === sent.write && out_hop === hop && out_addr === sent.addr;
    if (!executed || sent.write)
      exact = exact && out_data === sent.data;
    expected = packet_text(1, sent.resp || executed, sent.write, hop, sent.addr, sent.data);
    if (!exact) begin
      fail($sformatf("ring node output %s, expected %s", seen, expected));
      finish_command(sent.seq, 1, 0);
      return;
    end

    // register values that need no knowledge of the core
    if (executed && !sent.write) begin
      if (sent.addr == R_ID && out_data !== 32'h5250_4301)
        fail($sformatf("ID reads %h", out_data));
      if (!mapped(sent.addr) && out_data !== 32'h0)
        fail($sformatf("unmapped ring address %h reads %h", sent.addr, out_data));
    end
    finish_command(sent.seq, 0, out_data);
  endfunction

  // ---------------------------------------------------------------------------
  // Next packet
  // ---------------------------------------------------------------------------

  function automatic packet_t background();
    packet_t p;
    int      pick;
    pick = urange(0, 99);
    p.seq = -1;
    p.valid = 1;
    p.resp = 0;
    p.write = 1'(urand());
    p.hop = 4'(urange(1, 15));
    p.addr = 8'(urand());
    p.data = urand();
    if (pick < 40)
      p.valid = 0;
    else if (pick < 55)
      p.resp = 1;
    else if (pick < 80)
      p.resp = 0;
    else if (pick < 90) begin
      p.hop = 0;
      p.write = 0;
      p.addr = chance(50) ? R_ID : 8'(urange(8'h18, 8'hFF));
    end
    else begin
      p.hop = 0;
      p.write = 1;
      p.addr = 8'(urange(8'h18, 8'hFF));
    end
    if (!p.valid) begin
      p.resp = 1'(urand());
      p.hop = 4'(urand());
    end
    return p;
  endfunction

  function automatic void step();
    packet_t next;
    check_output();
    if (ring_q.size() != 0 && ring_q[0].at_edge <= ring_cycle + 1) begin
      next.seq = ring_q[0].seq;
      next.valid = 1;
      next.resp = 0;
      next.write = ring_q[0].write;
      next.hop = 0;
      next.addr = ring_q[0].addr;
      next.data = ring_q[0].data;
      ring_sent_at[next.seq] = $realtime;
      ring_exec_edge[next.seq] = ring_cycle + 1;
      void'(ring_q.pop_front());
    end
    else if (ring_background)
      next = background();
    else begin
      next.seq = -1;
      next.valid = 0;
      next.resp = 0;
      next.write = 0;
      next.hop = 0;
      next.addr = 0;
      next.data = 0;
    end
    sent = next;
    in_valid = next.valid;
    in_resp = next.resp;
    in_write = next.write;
    in_hop = next.hop;
    in_addr = next.addr;
    in_data = next.data;
  endfunction

  initial begin
    sent.valid = 0;
    sent.seq = -1;
    in_valid = 0;
    in_resp = 0;
    in_write = 0;
    in_hop = 0;
    in_addr = 0;
    in_data = 0;
  end

  always @(negedge ring_clk)
    step();

endmodule
