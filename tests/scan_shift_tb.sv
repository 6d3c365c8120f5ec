`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CLK_NS = 10.0;
  localparam int ZERO_BITS = 64;
  localparam int ONE_BITS = 64;
  localparam int TOGGLE_BITS = 128;
  localparam int EXTRA_BITS = 64;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // every flop sees the zeros, ones, 0011 and random bits of a whole chain
  localparam int SHIFT_BITS = 2 * longest() + ZERO_BITS + ONE_BITS + TOGGLE_BITS + EXTRA_BITS;

  logic clk = 1'b0;
  always #(CLK_NS / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              bist_fail;
  logic              rd_valid;
  logic [7:0]        bist_fail_line;
  logic [2:0]        bist_fail_macro;
  logic [3:0]        rd_corrected;
  logic [255:0]      rd_data;
  logic [7:0]        rd_line;
  logic [3:0]        rd_uncorrectable;

  dmem_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_clear       (1'b0),
    .bist_en          (1'b0),
    .bist_fail        (bist_fail),
    .cmd_inject       (1'b0),
    .cmd_partial      (1'b0),
    .cmd_pattern      (1'b0),
    .cmd_valid        (1'b0),
    .cmd_write        (1'b0),
    .cmd_line         (8'd0),
    .cmd_qidx         (4'd0),
    .cmd_src          (3'd0),
    .dma_data         (256'd0),
    .enq_index        (16'd0),
    .enq_valid        (4'd0),
    .inj_bit_a        (7'd0),
    .inj_bit_b        (7'd0),
    .inj_word         (2'd0),
    .st_be            (96'd0),
    .st_data          (768'd0),
    .rd_valid         (rd_valid),
    .bist_fail_line   (bist_fail_line),
    .bist_fail_macro  (bist_fail_macro),
    .rd_corrected     (rd_corrected),
    .rd_data          (rd_data),
    .rd_line          (rd_line),
    .rd_uncorrectable (rd_uncorrectable)
  );

  bit pattern [CHAINS][SHIFT_BITS];

  function automatic bit pattern_bit(int position);
    if (position < ZERO_BITS) return 1'b0;
    if (position < ZERO_BITS + ONE_BITS) return 1'b1;
    if (position < ZERO_BITS + ONE_BITS + TOGGLE_BITS) return position[1];
    return 1'($urandom);
  endfunction

  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_known [CHAINS];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < SHIFT_BITS; position++)
        pattern[chain][position] = pattern_bit(position);
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_known[chain] = -1;
    end

    repeat (2) @(posedge clk);

    // bit c enters at edge c and leaves the last flop of a chain of length L at edge c + L - 1
    for (int cycle = 0; cycle < SHIFT_BITS; cycle++) begin
      #(CLK_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      #(CLK_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - CHAIN_LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (position < 0) continue;
        expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("MISMATCH chain %0d at shift %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], expected, position);
        end
      end
    end

    $display("chain  length  polarity  first known  checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8s  %11d  %7d  %10d", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true", first_known[chain] + 1,
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || first_known[chain] + 1 != CHAIN_LENGTH[chain] || checked[chain] == 0)
        failures++;
    end
    if (failures != 0)
      $error("SCAN_SHIFT: FAIL, %0d of %0d chains did not shift as traced", failures, CHAINS);
    else
      $display("SCAN_SHIFT: PASS, %0d chains, %0d shifts", CHAINS, SHIFT_BITS);
    $finish;
  end

endmodule
