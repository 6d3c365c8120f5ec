module dmem_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst_n
);

  logic meta;
  logic sync;
  logic gate_meta;
  logic gate_sync;

  // the logic's chain: its first stage is the only asynchronous flip-flop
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

  // the port gating's chain, both stages cleared at once
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      gate_meta <= 1'b0;
      gate_sync <= 1'b0;
    end else begin
      gate_meta <= 1'b1;
      gate_sync <= gate_meta;
    end
  end

  // The ports stay closed from the fall of raw_rst_n until the logic has taken the reset. A
  // pulse between two edges leaves sync high until the next edge, so the gating has a chain of
  // its own that rises two edges after the release, as sync does. Sync in the gating keeps the
  // ports closed where the two chains settle a release near an edge one cycle apart. Each first
  // stage feeds its second stage alone. Scan test drives the gating from the pin.
  assign gate_n = test_mode ? raw_rst_n : (raw_rst_n & gate_sync & sync);
  assign rst_n = sync;

endmodule
