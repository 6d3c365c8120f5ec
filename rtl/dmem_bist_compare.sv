module dmem_bist_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         check,
  input  logic         pattern,
  input  logic [7:0]   line,
  input  logic [255:0] read_data,
  input  logic [31:0]  read_check,
  output logic         fail,
  output logic [7:0]   fail_line,
  output logic [2:0]   fail_macro
);

  logic [4:0] mismatch;
  logic [2:0] first_macro;

  // raw compare per macro
  for (genvar word = 0; word < 4; word++) begin : g_word
    assign mismatch[word] = |(read_data[64*word +: 64] ^ {64{pattern}});
  end

  assign mismatch[4] = |(read_check ^ {32{pattern}});

  always_comb begin
    first_macro = 3'd4;
    for (int macro = 3; macro >= 0; macro--) begin
      if (mismatch[macro]) begin
        first_macro = 3'(macro);
      end
    end
  end

  // sticky result of the first mismatch
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      fail_line <= '0;
      fail_macro <= '0;
    end else if (check && |mismatch && !fail) begin
      fail <= 1'b1;
      fail_line <= line;
      fail_macro <= first_macro;
    end
  end

endmodule
