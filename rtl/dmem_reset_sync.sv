module dmem_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // the only asynchronous flip-flops of the design
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // scan test drives the resets straight from the pin
  assign rst_n = test_mode ? raw_rst_n : sync;

endmodule
