module dmem_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) columns: weight three for bits 0 to 55, weight five for 56 to 63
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = 1'b0;
      for (int column = 0; column < 64; column++) begin
        if (COLUMNS[column][row]) begin
          check[row] = check[row] ^ data[column];
        end
      end
    end
  end

endmodule
