module dmem_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst_n
);

  logic meta;
  logic sync;
  logic held;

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

  // the logic's reset comes from a plain flip-flop beside sync, so that every flip-flop behind it
  // enters reset on one edge; only the port gating follows the asynchronous clear at once
  always_ff @(posedge clk) begin
    held <= meta;
  end

  // scan test drives the resets straight from the pin
  assign gate_n = test_mode ? raw_rst_n : sync;
  assign rst_n = test_mode ? raw_rst_n : held;

endmodule
