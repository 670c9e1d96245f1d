// ===========================================================================
// rpc_bank_victim.sv : victim way choice with hints and reserved ways
// ===========================================================================

module rpc_bank_victim (
  input  logic [3:0] valid,
  input  logic [3:0] hint,
  input  logic [3:0] reserved,
  input  logic [2:0] lru,
  output logic       found,
  output logic [1:0] way
);

  logic [3:0] free;
  logic [3:0] unhinted;
  logic [3:0] unreserved;
  logic [3:0] group;
  logic       upper;
  logic       lower_way;
  logic       upper_way;

  assign unreserved = ~reserved;
  assign free = ~valid & unreserved;
  assign unhinted = valid & ~hint & unreserved;

  always_comb begin
    if (|free) begin
      group = free;
    end else if (|unhinted) begin
      group = unhinted;
    end else begin
      group = unreserved;
    end
  end

  // Tree walk that turns away from a side without a way of the group
  assign upper = lru[0] ? (|group[3:2]) : ~(|group[1:0]);
  assign lower_way = lru[1] ? group[1] : ~group[0];
  assign upper_way = lru[2] ? group[3] : ~group[2];

  assign found = |unreserved;
  assign way = upper ? {1'b1, upper_way} : {1'b0, lower_way};

endmodule
