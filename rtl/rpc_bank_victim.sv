// ===========================================================================
// rpc_bank_victim.sv : victim way choice with hints and reserved ways
// ===========================================================================

module rpc_bank_victim (
  input  logic [3:0] valid,
  input  logic [3:0] hint,
  input  logic [3:0] reserved,
  input  logic [2:0] lru,
  output logic       found,
  output logic [1:0] way,
  output logic [3:0] choice
);

  // Tree walk over one group of ways, turning away from a side that holds
  // no way of the group
  function automatic logic [3:0] walk(input logic [3:0] group, input logic [2:0] state);
    logic upper;
    logic lower_way;
    logic upper_way;
    upper = state[0] ? (|group[3:2]) : ~(|group[1:0]);
    lower_way = state[1] ? group[1] : ~group[0];
    upper_way = state[2] ? group[3] : ~group[2];
    walk[0] = !upper && !lower_way;
    walk[1] = !upper && lower_way;
    walk[2] = upper && !upper_way;
    walk[3] = upper && upper_way;
  endfunction

  logic [3:0] free;
  logic [3:0] unhinted;
  logic [3:0] unreserved;
  logic [3:0] free_choice;
  logic [3:0] unhinted_choice;
  logic [3:0] any_choice;

  assign unreserved = ~reserved;
  assign free = ~valid & unreserved;
  assign unhinted = valid & ~hint & unreserved;

  // The three walks run side by side, and the valid bits, which come last
  // from the tag macros, only pick among them.
  assign free_choice = walk(free, lru);
  assign unhinted_choice = walk(unhinted, lru);
  assign any_choice = walk(unreserved, lru);

  assign choice = (|free) ? free_choice : ((|unhinted) ? unhinted_choice : any_choice);
  assign found = |unreserved;
  assign way = {choice[3] | choice[2], choice[3] | choice[1]};

endmodule
