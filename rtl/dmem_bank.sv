module dmem_bank
  import dmem_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]      scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]      scan_out,
  input  logic                           bist_en,
  input  logic                           bist_clear,
  input  logic                           cmd_valid,
  input  logic                           cmd_write,
  input  logic                           cmd_partial,
  input  logic [7:0]                     cmd_line,
  input  logic [2:0]                     cmd_src,
  input  logic [WQ_INDEX_BITS-1:0]       cmd_qidx,
  input  logic                           cmd_inject,
  input  logic                           cmd_pattern,
  input  logic [3:0]                     enq_valid,
  input  logic [4*WQ_INDEX_BITS-1:0]     enq_index,
  input  logic [NUM_SLOTS*LINE_BITS-1:0] st_data,
  input  logic [NUM_SLOTS*BE_BITS-1:0]   st_be,
  input  logic [LINE_BITS-1:0]           dma_data,
  input  logic [1:0]                     inj_word,
  input  logic [6:0]                     inj_bit_a,
  input  logic [6:0]                     inj_bit_b,
  output logic                           rd_valid,
  output logic [LINE_BITS-1:0]           rd_data,
  output logic [7:0]                     rd_line,
  output logic [3:0]                     rd_corrected,
  output logic [3:0]                     rd_uncorrectable,
  output logic                           bist_fail,
  output logic [7:0]                     bist_fail_line,
  output logic [2:0]                     bist_fail_macro
);

  // scan chains are stitched in the layout
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^{test_mode, scan_in};

  // write data source
  logic [LINE_BITS-1:0] queue_data;
  logic [BE_BITS-1:0]   queue_be;
  logic [LINE_BITS-1:0] source_data;
  logic [BE_BITS-1:0]   source_be;

  dmem_bank_queue u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .enq_valid  (enq_valid),
    .enq_index  (enq_index),
    .st_data    (st_data),
    .st_be      (st_be),
    .dma_data   (dma_data),
    .read_index (cmd_qidx),
    .read_data  (queue_data),
    .read_be    (queue_be)
  );

  always_comb begin
    case (cmd_src)
      SRC_SLOT0: begin
        source_data = st_data[0 +: LINE_BITS];
        source_be = st_be[0 +: BE_BITS];
      end
      SRC_SLOT1: begin
        source_data = st_data[LINE_BITS +: LINE_BITS];
        source_be = st_be[BE_BITS +: BE_BITS];
      end
      SRC_SLOT2: begin
        source_data = st_data[2*LINE_BITS +: LINE_BITS];
        source_be = st_be[2*BE_BITS +: BE_BITS];
      end
      SRC_DMA: begin
        source_data = dma_data;
        source_be = '1;
      end
      SRC_QUEUE: begin
        source_data = queue_data;
        source_be = queue_be;
      end
      default: begin
        source_data = '0;
        source_be = '0;
      end
    endcase
  end

  // edge 2: command
  logic       s2_valid;
  logic       s2_write;
  logic       s2_partial;
  logic       s2_inject;
  logic [7:0] s2_line;
  logic       s2_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_partial <= 1'b0;
      s2_inject <= 1'b0;
    end else begin
      s2_valid <= cmd_valid;
      s2_write <= cmd_valid & cmd_write;
      s2_partial <= cmd_valid & cmd_write & cmd_partial & ~bist_en;
      s2_inject <= cmd_valid & cmd_write & cmd_inject & ~bist_en;
    end
  end

  always_ff @(posedge clk) begin
    s2_line <= cmd_line;
    s2_pattern <= cmd_pattern;
  end

  // edge 2: write data
  logic                 s2_load;
  logic                 s2_clk;
  logic [LINE_BITS-1:0] s2_data;
  logic [BE_BITS-1:0]   s2_be;

  // the gate stays live in bist mode too: with the bist select held by case analysis, a gate
  // enable that depended on it would stop the clock and leave these registers untimed
  assign s2_load = cmd_valid & cmd_write;

  dmem_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s2_load),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= source_data;
    s2_be <= source_be;
  end

  // write-back of a partial store, registered at edge 4
  logic                 wb_valid;
  logic [LINE_BITS-1:0] wb_data;
  logic [3:0]           wb_poison;
  logic                 wb_inject;

  // encode the write data or the merged line
  logic [LINE_BITS-1:0] encode_data;
  logic [3:0][7:0]      encode_check;
  logic [3:0][71:0]     codeword;
  logic                 inject;

  assign encode_data = wb_valid ? wb_data : s2_data;
  assign inject = wb_valid ? wb_inject : s2_inject & ~s2_partial;

  for (genvar word = 0; word < 4; word++) begin : g_encode
    logic [71:0] flip;

    dmem_secded_encode u_encode (
      .data  (encode_data[64*word +: 64]),
      .check (encode_check[word])
    );

    // injection flips bit a and bit b of the chosen word, a number above 71 flips nothing
    for (genvar position = 0; position < 72; position++) begin : g_flip
      assign flip[position] = inject & (inj_word == 2'(word)) & ((inj_bit_a == 7'(position)) | (inj_bit_b == 7'(position)));
    end

    assign codeword[word] = {encode_check[word] ^ {8{wb_valid & wb_poison[word]}}, encode_data[64*word +: 64]} ^ flip;
  end

  // sram pins
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_line;
  logic [3:0][63:0]     sram_data_in;
  logic [31:0]          sram_check_in;
  logic [3:0][63:0]     sram_data_out;
  logic [31:0]          sram_check_out;

  assign sram_enable = (s2_valid | wb_valid) & ~scan_en;
  assign sram_write = wb_valid | (s2_write & ~s2_partial);
  assign sram_line = wb_valid ? rd_line : s2_line;

  for (genvar word = 0; word < 4; word++) begin : g_sram_in
    assign sram_data_in[word] = bist_en ? {64{s2_pattern}} : codeword[word][63:0];
    assign sram_check_in[8*word +: 8] = bist_en ? {8{s2_pattern}} : codeword[word][71:64];
  end

  dmem_sram_data u_data0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .line       (sram_line),
    .write_data (sram_data_in[0]),
    .read_data  (sram_data_out[0])
  );

  dmem_sram_data u_data1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .line       (sram_line),
    .write_data (sram_data_in[1]),
    .read_data  (sram_data_out[1])
  );

  dmem_sram_data u_data2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .line       (sram_line),
    .write_data (sram_data_in[2]),
    .read_data  (sram_data_out[2])
  );

  dmem_sram_data u_data3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .line       (sram_line),
    .write_data (sram_data_in[3]),
    .read_data  (sram_data_out[3])
  );

  dmem_sram_check u_check (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .line       (sram_line),
    .write_data (sram_check_in),
    .read_data  (sram_check_out)
  );

  // edge 3: read in the macros
  logic       s3_read;
  logic       s3_partial;
  logic       s3_inject;
  logic [7:0] s3_line;
  logic       s3_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_read <= 1'b0;
      s3_partial <= 1'b0;
    end else begin
      s3_read <= s2_valid & (~s2_write | s2_partial);
      s3_partial <= s2_partial;
    end
  end

  always_ff @(posedge clk) begin
    s3_line <= s2_line;
    s3_pattern <= s2_pattern;
    s3_inject <= s2_inject;
  end

  // edge 3: store data held for the merge
  logic                 s3_clk;
  logic [LINE_BITS-1:0] s3_data;
  logic [BE_BITS-1:0]   s3_be;

  dmem_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_partial),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
    s3_be <= s2_be;
  end

  // decode and correct
  logic [LINE_BITS-1:0] fixed_data;
  logic [3:0]           word_corrected;
  logic [3:0]           word_uncorrectable;
  logic [LINE_BITS-1:0] merged_data;

  for (genvar word = 0; word < 4; word++) begin : g_decode
    dmem_secded_decode u_decode (
      .correct       (~bist_en),
      .data_in       (sram_data_out[word]),
      .check_in      (sram_check_out[8*word +: 8]),
      .data_out      (fixed_data[64*word +: 64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  // merge by byte enables
  for (genvar byte_index = 0; byte_index < BE_BITS; byte_index++) begin : g_merge
    assign merged_data[8*byte_index +: 8] = s3_be[byte_index] ? s3_data[8*byte_index +: 8] : fixed_data[8*byte_index +: 8];
  end

  // edge 4: read result
  logic rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_corrected <= '0;
      rd_uncorrectable <= '0;
      wb_valid <= 1'b0;
    end else begin
      rd_valid <= s3_read;
      rd_corrected <= s3_read ? word_corrected : '0;
      rd_uncorrectable <= s3_read ? word_uncorrectable : '0;
      wb_valid <= s3_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_read) begin
      rd_line <= s3_line;
    end
  end

  dmem_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (s3_read),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= fixed_data;
  end

  // edge 4: merged line, written at edge 5 at rd_line
  logic wb_clk;

  dmem_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (s3_partial),
    .scan_en (scan_en),
    .gclk    (wb_clk)
  );

  // a word whose eight bytes the store replaces keeps nothing of the failed read, so it is encoded afresh
  logic [3:0] word_replaced;

  for (genvar word = 0; word < 4; word++) begin : g_replaced
    assign word_replaced[word] = &s3_be[8*word +: 8];
  end

  always_ff @(posedge wb_clk) begin
    wb_data <= merged_data;
    wb_poison <= word_uncorrectable & ~word_replaced;
    wb_inject <= s3_inject;
  end

  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  // the arbiter keeps the write-back cycle and the queue entries apart
  write_back_alone: assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && wb_valid |-> !s2_valid);

  queue_read_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && cmd_valid && cmd_write && !bist_en && cmd_src == SRC_QUEUE |-> cmd_qidx < WQ_INDEX_BITS'(WQ_ENTRIES));

  for (genvar source = 0; source < 4; source++) begin : g_enqueue_check
    enqueue_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && enq_valid[source] |-> enq_index[WQ_INDEX_BITS*source +: WQ_INDEX_BITS] < WQ_INDEX_BITS'(WQ_ENTRIES));

    for (genvar other = source + 1; other < 4; other++) begin : g_pair
      enqueue_apart: assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n) |-> !(enq_valid[source] && enq_valid[other]
          && enq_index[WQ_INDEX_BITS*source +: WQ_INDEX_BITS] == enq_index[WQ_INDEX_BITS*other +: WQ_INDEX_BITS]));
    end
  end

  // bist result
  dmem_bist_compare u_bist_compare (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_clear),
    .check      (s3_read & bist_en),
    .pattern    (s3_pattern),
    .line       (s3_line),
    .read_data  (sram_data_out),
    .read_check (sram_check_out),
    .fail       (bist_fail),
    .fail_line  (bist_fail_line),
    .fail_macro (bist_fail_macro)
  );

endmodule
