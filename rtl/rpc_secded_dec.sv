// ===========================================================================
// rpc_secded_dec.sv : SEC-DED check and correction of one word
// ===========================================================================

module rpc_secded_dec (
  input  logic [31:0] data,
  input  logic [6:0]  field,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Codeword position of data bit index
  function automatic logic [5:0] data_position(input int index);
    int count;
    logic [5:0] position;
    count = 0;
    position = '0;
    for (int candidate = 3; candidate <= 38; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = 6'(candidate);
        end
        count = count + 1;
      end
    end
    return position;
  endfunction

  logic [5:0]  expected;
  logic        unused_parity;
  logic [5:0]  syndrome;
  logic        parity_fail;
  logic        beyond;
  logic [31:0] flip;

  // The encoder's own parity bit is not used, because a direct tree over
  // all 39 bits is shallower than one built on the check bits.
  rpc_secded_enc u_encode (
    .data  (data),
    .field ({unused_parity, expected})
  );

  assign syndrome = field[5:0] ^ expected[5:0];
  assign parity_fail = (^data) ^ (^field);

  // Syndromes 39 to 63 name no codeword position
  assign beyond = syndrome[5] & (syndrome[4] | syndrome[3] | (&syndrome[2:0]));

  assign single_error = parity_fail & ~beyond;
  assign double_error = (parity_fail & beyond) | (~parity_fail & (|syndrome));

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_flip
    assign flip[bit_index] = parity_fail & (syndrome == data_position(bit_index));
  end

  assign corrected = data ^ flip;

endmodule
