module dmem_reset_edge (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic held;

  // the raw reset is released on a clock edge but may be asserted at any time, so its
  // assertion is held to the next edge, where every flip-flop behind it takes it together
  always_ff @(posedge clk) begin
    held <= raw_rst_n;
  end

  assign rst_n = test_mode ? raw_rst_n : (raw_rst_n | held);

endmodule
