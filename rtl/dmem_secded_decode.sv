module dmem_secded_decode (
  input  logic        correct,
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // same columns as the encoder
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int weight;
    int next_weight3;
    int next_weight5;
    columns = '0;
    next_weight3 = 0;
    next_weight5 = 56;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == 3 && next_weight3 < 56) begin
        columns[next_weight3] = 8'(value);
        next_weight3++;
      end
      if (weight == 5 && next_weight5 < 64) begin
        columns[next_weight5] = 8'(value);
        next_weight5++;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // syndrome
  dmem_secded_encode u_encode (
    .data  (data_in),
    .check (expected)
  );

  assign syndrome = expected ^ check_in;

  // single error position
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_hit[column] = syndrome == COLUMNS[column];
    end
    for (int row = 0; row < 8; row++) begin
      check_hit[row] = syndrome == 8'(1 << row);
    end
  end

  assign data_out = data_in ^ (data_hit & {64{correct}});
  assign corrected = correct & (|data_hit | |check_hit);
  assign uncorrectable = correct & |syndrome & ~(|data_hit | |check_hit);

endmodule
