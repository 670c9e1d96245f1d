// ===========================================================================
// rpc_secded_enc.sv : SEC-DED field of one payload word
// ===========================================================================

module rpc_secded_enc (
  input  logic [31:0] data,
  output logic [6:0]  field
);

  // Data bits whose codeword position has bit j set
  localparam logic [31:0] MASK0 = 32'h56aa_ad5b;
  localparam logic [31:0] MASK1 = 32'h9b33_366d;
  localparam logic [31:0] MASK2 = 32'he3c3_c78e;
  localparam logic [31:0] MASK3 = 32'h03fc_07f0;
  localparam logic [31:0] MASK4 = 32'h03ff_f800;
  localparam logic [31:0] MASK5 = 32'hfc00_0000;

  logic [5:0] check;

  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);

  assign field[5:0] = check;
  assign field[6] = (^data) ^ (^check);

endmodule
