module dmem
  import dmem_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   slot0_valid,
  input  logic                   slot0_store,
  input  logic [15:0]            slot0_addr,
  input  logic [BE_BITS-1:0]     slot0_be,
  input  logic [LINE_BITS-1:0]   slot0_wdata,
  input  logic [TAG_BITS-1:0]    slot0_tag,
  input  logic                   slot1_valid,
  input  logic                   slot1_store,
  input  logic [15:0]            slot1_addr,
  input  logic [BE_BITS-1:0]     slot1_be,
  input  logic [LINE_BITS-1:0]   slot1_wdata,
  input  logic [TAG_BITS-1:0]    slot1_tag,
  input  logic                   slot2_valid,
  input  logic                   slot2_store,
  input  logic [15:0]            slot2_addr,
  input  logic [BE_BITS-1:0]     slot2_be,
  input  logic [LINE_BITS-1:0]   slot2_wdata,
  input  logic [TAG_BITS-1:0]    slot2_tag,
  output logic                   issue_hold,
  output logic [NUM_TAGS-1:0]    issue_busy,
  output logic                   ret0_valid,
  output logic [TAG_BITS-1:0]    ret0_tag,
  output logic [LINE_BITS-1:0]   ret0_data,
  output logic                   ret0_ecc,
  output logic                   ret1_valid,
  output logic [TAG_BITS-1:0]    ret1_tag,
  output logic [LINE_BITS-1:0]   ret1_data,
  output logic                   ret1_ecc,
  output logic                   ret2_valid,
  output logic [TAG_BITS-1:0]    ret2_tag,
  output logic [LINE_BITS-1:0]   ret2_data,
  output logic                   ret2_ecc,
  input  logic                   dma_wr_valid,
  input  logic [10:0]            dma_wr_addr,
  input  logic [LINE_BITS-1:0]   dma_wr_data,
  output logic                   dma_wr_ready,
  input  logic                   dma_rd_valid,
  input  logic [10:0]            dma_rd_addr,
  output logic                   dma_rd_ready,
  output logic                   dma_rsp_valid,
  output logic [LINE_BITS-1:0]   dma_rsp_data,
  output logic                   dma_rsp_ecc,
  input  logic                   dma_rsp_ready,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = SCAN_CHAINS - NUM_BANKS * BANK_SCAN_CHAINS;

  // resets
  logic core_gate_n;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_n_fabric;
  logic slave_rst_n;

  dmem_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .gate_n    (core_gate_n),
    .rst_n     (core_rst_n)
  );

  dmem_reset_sync u_fabric_reset (
    .clk       (clk),
    .raw_rst_n (hresetn),
    .test_mode (test_mode),
    .gate_n    (),
    .rst_n     (fabric_rst_n)
  );

  // cleared at once, so that a core reset shorter than an hclk period is still seen
  dmem_reset_sync u_core_reset_fabric (
    .clk       (hclk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .gate_n    (),
    .rst_n     (core_rst_n_fabric)
  );

  dmem_reset_edge u_slave_reset (
    .clk       (hclk),
    .raw_rst_n (hresetn),
    .test_mode (test_mode),
    .rst_n     (slave_rst_n)
  );

  // arbitration
  logic                                 issue_hold_raw;
  logic                                 dma_wr_ready_raw;
  logic                                 dma_rd_ready_raw;
  logic                                 arb_idle;
  logic                                 inject_used;
  logic [NUM_BANKS-1:0]                 bank_cmd_valid;
  logic [NUM_BANKS-1:0]                 bank_cmd_write;
  logic [NUM_BANKS-1:0]                 bank_cmd_partial;
  logic [NUM_BANKS-1:0]                 bank_cmd_inject;
  logic [NUM_BANKS-1:0][7:0]            bank_cmd_line;
  logic [NUM_BANKS-1:0][2:0]            bank_cmd_src;
  logic [NUM_BANKS-1:0][3:0]            bank_cmd_qidx;
  logic                                 bank_cmd_pattern;
  logic [NUM_BANKS-1:0][3:0]            bank_enq_valid;
  logic [NUM_BANKS-1:0][15:0]           bank_enq_index;
  logic [BANK_ROWS-1:0][NUM_SLOTS-1:0][LINE_BITS-1:0] st_data;
  logic [BANK_ROWS-1:0][NUM_SLOTS-1:0][BE_BITS-1:0]   st_be;
  logic [BANK_ROWS-1:0][LINE_BITS-1:0] dma_data;
  logic [NUM_BANKS-1:0]                 bank_ret_valid;
  logic [NUM_BANKS-1:0][1:0]            bank_ret_dest;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]   bank_ret_tag;
  logic [1:0]                           ev_lost_loads;
  logic [2:0]                           ev_queued;
  logic                                 rsp_pop;
  logic                                 bist_hold;
  logic                                 bist_drive;
  logic                                 bist_cmd_valid;
  logic                                 bist_cmd_write;
  logic [7:0]                           bist_cmd_line;
  logic                                 bist_cmd_pattern;
  logic                                 inject_armed;

  dmem_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slot_valid       ({slot2_valid, slot1_valid, slot0_valid}),
    .slot_store       ({slot2_store, slot1_store, slot0_store}),
    .slot_addr        ({slot2_addr, slot1_addr, slot0_addr}),
    .slot_be          ({slot2_be, slot1_be, slot0_be}),
    .slot_wdata       ({slot2_wdata, slot1_wdata, slot0_wdata}),
    .slot_tag         ({slot2_tag, slot1_tag, slot0_tag}),
    .dma_wr_valid     (dma_wr_valid),
    .dma_wr_addr      (dma_wr_addr),
    .dma_wr_data      (dma_wr_data),
    .dma_rd_valid     (dma_rd_valid),
    .dma_rd_addr      (dma_rd_addr),
    .rsp_pop          (rsp_pop),
    .bist_hold        (bist_hold),
    .bist_drive       (bist_drive),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_line    (bist_cmd_line),
    .bist_cmd_pattern (bist_cmd_pattern),
    .inject_armed     (inject_armed),
    .issue_hold_raw   (issue_hold_raw),
    .issue_busy       (issue_busy),
    .dma_wr_ready_raw (dma_wr_ready_raw),
    .dma_rd_ready_raw (dma_rd_ready_raw),
    .arb_idle         (arb_idle),
    .inject_used      (inject_used),
    .bank_cmd_valid   (bank_cmd_valid),
    .bank_cmd_write   (bank_cmd_write),
    .bank_cmd_partial (bank_cmd_partial),
    .bank_cmd_inject  (bank_cmd_inject),
    .bank_cmd_line    (bank_cmd_line),
    .bank_cmd_src     (bank_cmd_src),
    .bank_cmd_qidx    (bank_cmd_qidx),
    .bank_cmd_pattern (bank_cmd_pattern),
    .bank_enq_valid   (bank_enq_valid),
    .bank_enq_index   (bank_enq_index),
    .st_data          (st_data),
    .st_be            (st_be),
    .dma_data         (dma_data),
    .bank_ret_valid   (bank_ret_valid),
    .bank_ret_dest    (bank_ret_dest),
    .bank_ret_tag     (bank_ret_tag),
    .ev_lost_loads    (ev_lost_loads),
    .ev_queued        (ev_queued)
  );

  // banks
  logic                                bist_en;
  logic                                bist_clear;
  logic [1:0]                          inj_word;
  logic [6:0]                          inj_bit_a;
  logic [6:0]                          inj_bit_b;
  logic [NUM_BANKS-1:0]                bank_rd_valid;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_rd_data;
  logic [NUM_BANKS-1:0][7:0]           bank_rd_line;
  logic [NUM_BANKS-1:0][3:0]           bank_rd_corrected;
  logic [NUM_BANKS-1:0][3:0]           bank_rd_uncorrectable;
  logic [NUM_BANKS-1:0]                bank_fail;
  logic [NUM_BANKS-1:0][7:0]           bank_fail_line;
  logic [NUM_BANKS-1:0][2:0]           bank_fail_macro;

  dmem_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[0]),
    .cmd_write        (bank_cmd_write[0]),
    .cmd_partial      (bank_cmd_partial[0]),
    .cmd_line         (bank_cmd_line[0]),
    .cmd_src          (bank_cmd_src[0]),
    .cmd_qidx         (bank_cmd_qidx[0]),
    .cmd_inject       (bank_cmd_inject[0]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[0]),
    .enq_index        (bank_enq_index[0]),
    .st_data          (st_data[0]),
    .st_be            (st_be[0]),
    .dma_data         (dma_data[0]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[0]),
    .rd_data          (bank_rd_data[0]),
    .rd_line          (bank_rd_line[0]),
    .rd_corrected     (bank_rd_corrected[0]),
    .rd_uncorrectable (bank_rd_uncorrectable[0]),
    .bist_fail        (bank_fail[0]),
    .bist_fail_line   (bank_fail_line[0]),
    .bist_fail_macro  (bank_fail_macro[0])
  );

  dmem_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[1]),
    .cmd_write        (bank_cmd_write[1]),
    .cmd_partial      (bank_cmd_partial[1]),
    .cmd_line         (bank_cmd_line[1]),
    .cmd_src          (bank_cmd_src[1]),
    .cmd_qidx         (bank_cmd_qidx[1]),
    .cmd_inject       (bank_cmd_inject[1]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[1]),
    .enq_index        (bank_enq_index[1]),
    .st_data          (st_data[1]),
    .st_be            (st_be[1]),
    .dma_data         (dma_data[1]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[1]),
    .rd_data          (bank_rd_data[1]),
    .rd_line          (bank_rd_line[1]),
    .rd_corrected     (bank_rd_corrected[1]),
    .rd_uncorrectable (bank_rd_uncorrectable[1]),
    .bist_fail        (bank_fail[1]),
    .bist_fail_line   (bank_fail_line[1]),
    .bist_fail_macro  (bank_fail_macro[1])
  );

  dmem_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[2]),
    .cmd_write        (bank_cmd_write[2]),
    .cmd_partial      (bank_cmd_partial[2]),
    .cmd_line         (bank_cmd_line[2]),
    .cmd_src          (bank_cmd_src[2]),
    .cmd_qidx         (bank_cmd_qidx[2]),
    .cmd_inject       (bank_cmd_inject[2]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[2]),
    .enq_index        (bank_enq_index[2]),
    .st_data          (st_data[0]),
    .st_be            (st_be[0]),
    .dma_data         (dma_data[0]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[2]),
    .rd_data          (bank_rd_data[2]),
    .rd_line          (bank_rd_line[2]),
    .rd_corrected     (bank_rd_corrected[2]),
    .rd_uncorrectable (bank_rd_uncorrectable[2]),
    .bist_fail        (bank_fail[2]),
    .bist_fail_line   (bank_fail_line[2]),
    .bist_fail_macro  (bank_fail_macro[2])
  );

  dmem_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[3]),
    .cmd_write        (bank_cmd_write[3]),
    .cmd_partial      (bank_cmd_partial[3]),
    .cmd_line         (bank_cmd_line[3]),
    .cmd_src          (bank_cmd_src[3]),
    .cmd_qidx         (bank_cmd_qidx[3]),
    .cmd_inject       (bank_cmd_inject[3]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[3]),
    .enq_index        (bank_enq_index[3]),
    .st_data          (st_data[1]),
    .st_be            (st_be[1]),
    .dma_data         (dma_data[1]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[3]),
    .rd_data          (bank_rd_data[3]),
    .rd_line          (bank_rd_line[3]),
    .rd_corrected     (bank_rd_corrected[3]),
    .rd_uncorrectable (bank_rd_uncorrectable[3]),
    .bist_fail        (bank_fail[3]),
    .bist_fail_line   (bank_fail_line[3]),
    .bist_fail_macro  (bank_fail_macro[3])
  );

  dmem_bank u_bank4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[4]),
    .cmd_write        (bank_cmd_write[4]),
    .cmd_partial      (bank_cmd_partial[4]),
    .cmd_line         (bank_cmd_line[4]),
    .cmd_src          (bank_cmd_src[4]),
    .cmd_qidx         (bank_cmd_qidx[4]),
    .cmd_inject       (bank_cmd_inject[4]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[4]),
    .enq_index        (bank_enq_index[4]),
    .st_data          (st_data[0]),
    .st_be            (st_be[0]),
    .dma_data         (dma_data[0]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[4]),
    .rd_data          (bank_rd_data[4]),
    .rd_line          (bank_rd_line[4]),
    .rd_corrected     (bank_rd_corrected[4]),
    .rd_uncorrectable (bank_rd_uncorrectable[4]),
    .bist_fail        (bank_fail[4]),
    .bist_fail_line   (bank_fail_line[4]),
    .bist_fail_macro  (bank_fail_macro[4])
  );

  dmem_bank u_bank5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[5]),
    .cmd_write        (bank_cmd_write[5]),
    .cmd_partial      (bank_cmd_partial[5]),
    .cmd_line         (bank_cmd_line[5]),
    .cmd_src          (bank_cmd_src[5]),
    .cmd_qidx         (bank_cmd_qidx[5]),
    .cmd_inject       (bank_cmd_inject[5]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[5]),
    .enq_index        (bank_enq_index[5]),
    .st_data          (st_data[1]),
    .st_be            (st_be[1]),
    .dma_data         (dma_data[1]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[5]),
    .rd_data          (bank_rd_data[5]),
    .rd_line          (bank_rd_line[5]),
    .rd_corrected     (bank_rd_corrected[5]),
    .rd_uncorrectable (bank_rd_uncorrectable[5]),
    .bist_fail        (bank_fail[5]),
    .bist_fail_line   (bank_fail_line[5]),
    .bist_fail_macro  (bank_fail_macro[5])
  );

  dmem_bank u_bank6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[6]),
    .cmd_write        (bank_cmd_write[6]),
    .cmd_partial      (bank_cmd_partial[6]),
    .cmd_line         (bank_cmd_line[6]),
    .cmd_src          (bank_cmd_src[6]),
    .cmd_qidx         (bank_cmd_qidx[6]),
    .cmd_inject       (bank_cmd_inject[6]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[6]),
    .enq_index        (bank_enq_index[6]),
    .st_data          (st_data[0]),
    .st_be            (st_be[0]),
    .dma_data         (dma_data[0]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[6]),
    .rd_data          (bank_rd_data[6]),
    .rd_line          (bank_rd_line[6]),
    .rd_corrected     (bank_rd_corrected[6]),
    .rd_uncorrectable (bank_rd_uncorrectable[6]),
    .bist_fail        (bank_fail[6]),
    .bist_fail_line   (bank_fail_line[6]),
    .bist_fail_macro  (bank_fail_macro[6])
  );

  dmem_bank u_bank7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .cmd_valid        (bank_cmd_valid[7]),
    .cmd_write        (bank_cmd_write[7]),
    .cmd_partial      (bank_cmd_partial[7]),
    .cmd_line         (bank_cmd_line[7]),
    .cmd_src          (bank_cmd_src[7]),
    .cmd_qidx         (bank_cmd_qidx[7]),
    .cmd_inject       (bank_cmd_inject[7]),
    .cmd_pattern      (bank_cmd_pattern),
    .enq_valid        (bank_enq_valid[7]),
    .enq_index        (bank_enq_index[7]),
    .st_data          (st_data[1]),
    .st_be            (st_be[1]),
    .dma_data         (dma_data[1]),
    .inj_word         (inj_word),
    .inj_bit_a        (inj_bit_a),
    .inj_bit_b        (inj_bit_b),
    .rd_valid         (bank_rd_valid[7]),
    .rd_data          (bank_rd_data[7]),
    .rd_line          (bank_rd_line[7]),
    .rd_corrected     (bank_rd_corrected[7]),
    .rd_uncorrectable (bank_rd_uncorrectable[7]),
    .bist_fail        (bank_fail[7]),
    .bist_fail_line   (bank_fail_line[7]),
    .bist_fail_macro  (bank_fail_macro[7])
  );

  // returns
  logic [NUM_SLOTS-1:0]                ret_valid;
  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]  ret_tag;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0] ret_data;
  logic [NUM_SLOTS-1:0]                ret_ecc;
  logic                                rsp_valid;
  logic [NUM_BANKS-1:0]                err_valid;
  logic [NUM_BANKS-1:0][3:0]           err_corrected;
  logic [NUM_BANKS-1:0][3:0]           err_uncorrectable;
  logic [NUM_BANKS-1:0][7:0]           err_line;

  dmem_return u_return (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .bank_ret_valid        (bank_ret_valid),
    .bank_ret_dest         (bank_ret_dest),
    .bank_ret_tag          (bank_ret_tag),
    .bank_rd_valid         (bank_rd_valid),
    .bank_rd_data          (bank_rd_data),
    .bank_rd_line          (bank_rd_line),
    .bank_rd_corrected     (bank_rd_corrected),
    .bank_rd_uncorrectable (bank_rd_uncorrectable),
    .ret_valid             (ret_valid),
    .ret_tag               (ret_tag),
    .ret_data              (ret_data),
    .ret_ecc               (ret_ecc),
    .dma_rsp_valid         (rsp_valid),
    .dma_rsp_data          (dma_rsp_data),
    .dma_rsp_ecc           (dma_rsp_ecc),
    .dma_rsp_ready         (dma_rsp_ready),
    .rsp_pop               (rsp_pop),
    .err_valid             (err_valid),
    .err_corrected         (err_corrected),
    .err_uncorrectable     (err_uncorrectable),
    .err_line              (err_line)
  );

  // bist
  logic                      bist_start;
  logic                      bist_running;
  logic                      bist_done;
  logic [NUM_BANKS-1:0]      result_fail;
  logic [NUM_BANKS-1:0][7:0] result_line;
  logic [NUM_BANKS-1:0][2:0] result_macro;

  dmem_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (bist_start),
    .arb_idle         (arb_idle),
    .bist_hold        (bist_hold),
    .bist_drive       (bist_drive),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .bist_cmd_valid   (bist_cmd_valid),
    .bist_cmd_write   (bist_cmd_write),
    .bist_cmd_line    (bist_cmd_line),
    .bist_cmd_pattern (bist_cmd_pattern),
    .bank_fail        (bank_fail),
    .bank_fail_line   (bank_fail_line),
    .bank_fail_macro  (bank_fail_macro),
    .running          (bist_running),
    .done             (bist_done),
    .result_fail      (result_fail),
    .result_line      (result_line),
    .result_macro     (result_macro)
  );

  // registers and their crossing
  logic        xfer_req;
  logic [11:2] xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  dmem_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (slave_rst_n),
    .core_rst_n    (core_rst_n_fabric),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .xfer_req      (xfer_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata)
  );

  dmem_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .xfer_req          (xfer_req),
    .xfer_addr         (xfer_addr),
    .xfer_write        (xfer_write),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .bist_start        (bist_start),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (result_fail),
    .bist_fail_line    (result_line),
    .bist_fail_macro   (result_macro),
    .err_valid         (err_valid),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_line          (err_line),
    .inject_armed      (inject_armed),
    .inj_word          (inj_word),
    .inj_bit_a         (inj_bit_a),
    .inj_bit_b         (inj_bit_b),
    .inject_used       (inject_used),
    .ev_lost_loads     (ev_lost_loads),
    .ev_queued         (ev_queued),
    .issue_hold        (issue_hold_raw)
  );

  // port gating during a core reset, effective as soon as rst_n falls
  dmem_port_gate #(
    .CLOSED (1'b1)
  ) u_hold_gate (
    .gate_n (core_gate_n),
    .d      (issue_hold_raw),
    .q      (issue_hold)
  );

  dmem_port_gate #(
    .WIDTH (3)
  ) u_dma_gate (
    .gate_n (core_gate_n),
    .d      ({dma_wr_ready_raw, dma_rd_ready_raw, rsp_valid}),
    .q      ({dma_wr_ready, dma_rd_ready, dma_rsp_valid})
  );

  dmem_port_gate #(
    .WIDTH (3)
  ) u_return_gate (
    .gate_n (core_gate_n),
    .d      (ret_valid),
    .q      ({ret2_valid, ret1_valid, ret0_valid})
  );

  assign ret0_tag = ret_tag[0];
  assign ret0_data = ret_data[0];
  assign ret0_ecc = ret_ecc[0];
  assign ret1_tag = ret_tag[1];
  assign ret1_data = ret_data[1];
  assign ret1_ecc = ret_ecc[1];
  assign ret2_tag = ret_tag[2];
  assign ret2_data = ret_data[2];
  assign ret2_ecc = ret_ecc[2];

  // the top's own chains are stitched in the layout, and the burst and
  // protection attributes of the bus are ignored
  logic unused_inputs;

  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in[SCAN_CHAINS-1 -: TOP_CHAINS]};

endmodule
