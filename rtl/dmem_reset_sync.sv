module dmem_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst_n
);

  logic meta;
  logic sync;

  // the only asynchronous flip-flop of each synchronizer
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  // The second stage has no clear, so the logic's reset is asserted and released on clock
  // edges and every flip-flop behind it takes it at the same edge. A fall of raw_rst_n
  // however short still clears the first stage, so it always gives one reset edge.
  always_ff @(posedge clk) begin
    sync <= meta;
  end

  // Only the port gating follows the raw reset at once, and it also waits for the first stage:
  // a pulse that rises again before the next edge has cleared that stage while the second still
  // holds 1, and the logic takes the reset only one edge later. The second stage masks the first
  // while it may settle after the release. Scan test drives the gating from the pin.
  assign gate_n = test_mode ? raw_rst_n : (raw_rst_n & meta & sync);
  assign rst_n = sync;

endmodule
