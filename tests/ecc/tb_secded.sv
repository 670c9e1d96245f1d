// ===========================================================================
// tb_secded.sv : SEC-DED encoder and decoder against the model's vectors
// ===========================================================================

module tb_secded;

  localparam int MAX_VECTORS = 16384;

  logic [119:0] vectors [0:MAX_VECTORS-1];

  logic [31:0] encode_data;
  logic [6:0]  encode_field;
  logic [31:0] decode_data;
  logic [6:0]  decode_field;
  logic [31:0] corrected;
  logic        single_error;
  logic        double_error;

  rpc_secded_enc u_enc (
    .data  (encode_data),
    .field (encode_field)
  );

  rpc_secded_dec u_dec (
    .data         (decode_data),
    .field        (decode_field),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Codeword bit k is position k, bit 0 the overall parity
  function automatic logic [31:0] codeword_data(input logic [38:0] word);
    int bit_index;
    logic [31:0] data;
    bit_index = 0;
    data = '0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[bit_index] = word[position];
        bit_index++;
      end
    end
    return data;
  endfunction

  function automatic logic [6:0] codeword_field(input logic [38:0] word);
    logic [6:0] field;
    for (int j = 0; j < 6; j++)
      field[j] = word[1 << j];
    field[6] = word[0];
    return field;
  endfunction

  initial begin
    string path;
    string line;
    int file;
    int total;
    int count;
    int failed;
    logic [3:0]  flips;
    logic [31:0] data;
    logic [7:0]  field;
    logic [39:0] word;
    logic [31:0] expected;
    logic [3:0]  flags;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "secded: no +vectors=FILE given");
    // count the vector lines, so the memory read covers exactly them
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "secded: cannot open %s", path);
    total = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) != 0 && line.len() > 2 && line.substr(0, 1) != "//")
        total++;
    end
    $fclose(file);
    if (total == 0)
      $fatal(1, "secded: no vectors in %s", path);
    if (total > MAX_VECTORS)
      $fatal(1, "secded: more than %0d vectors", MAX_VECTORS);
    $readmemh(path, vectors, 0, total - 1);

    count = 0;
    failed = 0;
    for (int i = 0; i < total; i++) begin
      if ($isunknown(vectors[i]))
        $fatal(1, "secded: vector %0d unreadable", i);
      {flips, data, field, word, expected, flags} = vectors[i];

      encode_data = data;
      decode_data = codeword_data(word[38:0]);
      decode_field = codeword_field(word[38:0]);
      #1;

      count++;
      if (encode_field !== field[6:0]
          || corrected !== expected
          || single_error !== flags[0]
          || double_error !== flags[1]) begin
        failed++;
        if (failed <= 10)
          $display("secded: vector %0d (%0d bits inverted) data %h: field %h want %h, out %h want %h, single %b want %b, double %b want %b",
                   i, flips, data, encode_field, field[6:0], corrected, expected,
                   single_error, flags[0], double_error, flags[1]);
      end
    end

    $display("secded: %0d passed, %0d failed", count - failed, failed);
    if (count == 0)
      $fatal(1, "secded: no vectors read from %s", path);
    if (failed != 0)
      $fatal(1, "secded: %0d vectors failed", failed);
    $finish;
  end

endmodule
