// ===========================================================================
// fakeram_256x128.v : behavioural model of the 256x128 kit macro
// ===========================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [127:0] wd_in;
  input             clk;
  input             ce_in;

  reg [127:0] memory [0:255];

  // A write stores the word as given and reads the old word. The read data
  // is unknown after a cycle without enable, as on the kit's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
