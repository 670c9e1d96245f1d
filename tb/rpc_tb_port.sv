// ===========================================================================
// rpc_tb_port.sv : request driver of one cache port
// ===========================================================================

`timescale 1ns/1ps

module rpc_tb_port
  import rpc_tb_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic         clk,
  output logic         req_valid,
  output logic         req_write,
  output logic [39:0]  req_addr,
  output logic [127:0] req_wdata,
  output logic [5:0]   req_id
);

  request current;

  // Idle pins carry noise, which the design must ignore.
  function automatic void drive();
    if (current != null && (current.accepted || current.dropped))
      current = null;
    if (current == null)
      current = next_request(PORT);
    presented[PORT] = current;
    if (current == null) begin
      req_valid = 0;
      req_write = 1'(urand());
      req_addr = {urand(), 8'(urand())};
      req_wdata = rand128();
      req_id = 6'(urand());
    end
    else begin
      req_valid = 1;
      req_write = current.write;
      req_addr = current.addr;
      req_wdata = current.write ? current.wdata : rand128();
      req_id = 6'(current.id);
    end
  endfunction

  initial begin
    current = null;
    req_valid = 0;
    req_write = 0;
    req_addr = 0;
    req_wdata = 0;
    req_id = 0;
  end

  always @(negedge clk)
    drive();

endmodule
