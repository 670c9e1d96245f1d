// ===========================================================================
// fakeram7_64x28.v : behavioural model of the 64x28 kit macro
// ===========================================================================

module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [27:0] rd_out;
  input      [5:0]  addr_in;
  input             we_in;
  input      [27:0] wd_in;
  input             clk;
  input             ce_in;

  reg [27:0] memory [0:63];

  // A write stores the word as given and reads the old word. The read data
  // is unknown after a cycle without enable, as on the kit's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
