`timescale 1ns/1ps

module dmem_tb;

  typedef struct packed {
    logic         valid;
    logic         store;
    logic [15:0]  addr;
    logic [31:0]  be;
    logic [255:0] wdata;
    logic [5:0]   tag;
  } slot_op_t;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL    = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h008;
  localparam logic [11:0] REG_BIST_RESULT0 = 12'h010;
  localparam logic [11:0] REG_ECC_CORR     = 12'h040;
  localparam logic [11:0] REG_ECC_UNCORR   = 12'h044;
  localparam logic [11:0] REG_ECC_LAST     = 12'h048;
  localparam logic [11:0] REG_ECC_INJECT   = 12'h04C;
  localparam logic [11:0] REG_LOST_LOADS   = 12'h060;
  localparam logic [11:0] REG_QUEUED       = 12'h064;
  localparam logic [11:0] REG_HOLD_CYCLES  = 12'h068;

  localparam logic [31:0] ID_VALUE = 32'h444D_0001;

  // fields of the registers that read back
  localparam logic [31:0] INJECT_MASK = 32'h8003_FFFF;
  localparam logic [31:0] STATUS_MASK = 32'h0000_FF07;
  localparam logic [31:0] RESULT_MASK = 32'h00FF_0701;
  localparam logic [31:0] LAST_MASK   = 32'h0000_FF7F;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam logic [31:0] ALL_BYTES = 32'hFFFF_FFFF;

  // line data of the directed case files
  function automatic logic [255:0] seed_line(input logic [31:0] seed);
    logic [255:0] line;
    for (int k = 0; k < 8; k++) line[32*k +: 32] = seed ^ (32'(k) * 32'h9E37_79B9);
    return line;
  endfunction

  function automatic logic [10:0] line_of(input int bank, input int index);
    return {8'(index), 3'(bank)};
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y = x;
    y ^= y << 13;
    y ^= y >> 17;
    y ^= y << 5;
    return y;
  endfunction

  // galois lfsr, taps 32, 22, 2, 1
  function automatic logic [31:0] lfsr32(input logic [31:0] x);
    return x[0] ? ((x >> 1) ^ 32'h8020_0003) : (x >> 1);
  endfunction

  function automatic logic [31:0] ecc_last_value(input bit uncorrectable, input int word, input int bank, input int line);
    return {16'h0, 8'(line), 1'b0, 3'(bank), 2'(word), uncorrectable, 1'b1};
  endfunction

  string test_name = "workload";
  int    seed = 1;
  // the bench sees only the ports, so the queue depth that it expects comes from +wq_depth
  int    wq_depth = 6;
  real   period_ns = 1.111;
  real   drive_ns = 0.278;
  real   watchdog_ns = 60000.0;
  // resets that fall just before an edge
  localparam real HCLK_NS = 3.333;
  localparam real EDGE_MARGIN_NS = 0.003;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn;

  // failures, logged here and printed by one process, the first few of each kind
  int    errors = 0;
  string failure_text [$];
  real   failure_time [$];
  int    error_kinds [string];

  function automatic void failure(input string message);
    errors++;
    failure_text.push_back(message);
    failure_time.push_back($realtime);
  endfunction

  always @(posedge clk) begin
    while (failure_text.size() > 0) begin
      string message;
      string kind;
      real at;
      message = failure_text.pop_front();
      at = failure_time.pop_front();
      kind = "";
      for (int i = 0; i < message.len() && i < 32 && !(message[i] inside {["0":"9"]}); i++)
        kind = {kind, string'(message[i])};
      error_kinds[kind] = error_kinds.exists(kind) ? error_kinds[kind] + 1 : 1;
      if (error_kinds[kind] <= 5) $display("ERROR at %0.3f ns: %s", at, message);
      if (error_kinds[kind] == 5) $display("further errors of this kind are counted only");
    end
  end

  function automatic void report_errors();
    foreach (error_kinds[kind]) $display("%m: %0d errors beginning \"%s\"", error_kinds[kind], kind);
  endfunction

  // core ports
  logic [2:0]        slot_valid = '0;
  logic [2:0]        slot_store = '0;
  logic [2:0][15:0]  slot_addr = '0;
  logic [2:0][31:0]  slot_be = '0;
  logic [2:0][255:0] slot_wdata = '0;
  logic [2:0][5:0]   slot_tag = '0;
  logic              issue_hold;
  logic [63:0]       issue_busy;
  logic [2:0]        ret_valid;
  logic [2:0][5:0]   ret_tag;
  logic [2:0][255:0] ret_data;
  logic [2:0]        ret_ecc;
  logic              dma_wr_valid = 1'b0;
  logic [10:0]       dma_wr_addr = '0;
  logic [255:0]      dma_wr_data = '0;
  logic              dma_wr_ready;
  logic              dma_rd_valid = 1'b0;
  logic [10:0]       dma_rd_addr = '0;
  logic              dma_rd_ready;
  logic              dma_rsp_valid;
  logic [255:0]      dma_rsp_data;
  logic              dma_rsp_ecc;
  logic              dma_rsp_ready = 1'b1;

  // fabric ports
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [47:0] scan_out;
  logic        test_mode = 1'b0;

  // outputs as they were at the last clk edge
  logic pre_hold = 1'b1;
  logic pre_wr_ready = 1'b0;
  logic pre_rd_ready = 1'b0;

  dmem dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .slot0_valid   (slot_valid[0]),
    .slot0_store   (slot_store[0]),
    .slot0_addr    (slot_addr[0]),
    .slot0_be      (slot_be[0]),
    .slot0_wdata   (slot_wdata[0]),
    .slot0_tag     (slot_tag[0]),
    .slot1_valid   (slot_valid[1]),
    .slot1_store   (slot_store[1]),
    .slot1_addr    (slot_addr[1]),
    .slot1_be      (slot_be[1]),
    .slot1_wdata   (slot_wdata[1]),
    .slot1_tag     (slot_tag[1]),
    .slot2_valid   (slot_valid[2]),
    .slot2_store   (slot_store[2]),
    .slot2_addr    (slot_addr[2]),
    .slot2_be      (slot_be[2]),
    .slot2_wdata   (slot_wdata[2]),
    .slot2_tag     (slot_tag[2]),
    .issue_hold    (issue_hold),
    .issue_busy    (issue_busy),
    .ret0_valid    (ret_valid[0]),
    .ret0_tag      (ret_tag[0]),
    .ret0_data     (ret_data[0]),
    .ret0_ecc      (ret_ecc[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_tag      (ret_tag[1]),
    .ret1_data     (ret_data[1]),
    .ret1_ecc      (ret_ecc[1]),
    .ret2_valid    (ret_valid[2]),
    .ret2_tag      (ret_tag[2]),
    .ret2_data     (ret_data[2]),
    .ret2_ecc      (ret_ecc[2]),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_addr   (dma_wr_addr),
    .dma_wr_data   (dma_wr_data),
    .dma_wr_ready  (dma_wr_ready),
    .dma_rd_valid  (dma_rd_valid),
    .dma_rd_addr   (dma_rd_addr),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_ecc   (dma_rsp_ecc),
    .dma_rsp_ready (dma_rsp_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (48'h0),
    .scan_out      (scan_out)
  );

  dmem_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  dmem_tb_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_valid    (slot_valid),
    .slot_store    (slot_store),
    .slot_addr     (slot_addr),
    .slot_be       (slot_be),
    .slot_wdata    (slot_wdata),
    .slot_tag      (slot_tag),
    .issue_hold    (issue_hold),
    .issue_busy    (issue_busy),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .ret_ecc       (ret_ecc),
    .dma_wr_valid  (dma_wr_valid),
    .dma_wr_addr   (dma_wr_addr),
    .dma_wr_data   (dma_wr_data),
    .dma_wr_ready  (dma_wr_ready),
    .dma_rd_valid  (dma_rd_valid),
    .dma_rd_addr   (dma_rd_addr),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_ecc   (dma_rsp_ecc),
    .dma_rsp_ready (dma_rsp_ready)
  );

  // clk from +period_ns, sampled just before each rising edge
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("wq_depth=%d", wq_depth));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    drive_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      pre_hold = issue_hold;
      pre_wr_ready = dma_wr_ready;
      pre_rd_ready = dma_rd_ready;
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // hclk at 3.333 ns with its own phase
  initial begin
    #0.913;
    forever begin
      hclk = 1'b1;
      #1.667;
      hclk = 1'b0;
      #1.666;
    end
  end

  initial begin
    #(watchdog_ns);
    failure($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // the run ends in one process, after the failure logs have been printed
  bit finish_request = 1'b0;

  task automatic finish_bench();
    finish_request = 1'b1;
    forever @(posedge hclk);
  endtask

  initial begin
    wait (finish_request);
    repeat (2) @(posedge hclk);
    $display("checked %0d load returns and %0d DMA responses; accepted %0d loads, %0d stores (%0d partial), %0d DMA writes, %0d DMA reads; %0d replays",
             u_check.returns_checked, u_check.responses_checked, u_check.loads_accepted, u_check.stores_accepted,
             u_check.partials_accepted, u_check.dma_writes_accepted, u_check.dma_reads_accepted, u_check.replays_seen);
    $display("%0d AHB transfers, longest data phase %0d hclk wait cycles", u_ahb.transfers, u_ahb.wait_cycles_max);
    $display("queue model: %0d cycles compared, %0d with issue_hold and %0d with dma_wr_ready low expected, %0d writes queued",
             u_check.u_queues.compared, u_check.u_queues.compared_high, u_check.u_queues.compared_full,
             u_check.u_queues.queued_writes);
    if (errors + u_ahb.errors + u_check.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      report_errors();
      u_ahb.report_errors();
      u_check.report_errors();
      $display("BENCH FAIL");
      $error("%0d checks failed", errors + u_ahb.errors + u_check.errors);
    end
    $finish;
  end

  // random numbers from +seed
  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] rand32();
    rng = xorshift32(rng);
    return rng;
  endfunction

  function automatic int pick(input int count);
    return int'(rand32() % 32'(count));
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [255:0] rand_line();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) data[32*k +: 32] = rand32();
    return data;
  endfunction

  // drive point of the next cycle, a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic idle_ports();
    slot_valid = '0;
    dma_wr_valid = 1'b0;
    dma_rd_valid = 1'b0;
  endtask

  localparam slot_op_t NO_OP = '0;

  function automatic slot_op_t load_op(input logic [10:0] line, input int tag);
    slot_op_t op = NO_OP;
    op.valid = 1'b1;
    op.addr = {line, 5'(pick(32))};
    op.tag = 6'(tag);
    return op;
  endfunction

  function automatic slot_op_t store_op(input logic [10:0] line, input logic [31:0] be, input logic [255:0] data);
    slot_op_t op = NO_OP;
    op.valid = 1'b1;
    op.store = 1'b1;
    op.addr = {line, 5'(pick(32))};
    op.be = be;
    op.wdata = data;
    op.tag = 6'(pick(64));
    return op;
  endfunction

  function automatic void drive_slot(input int s, input slot_op_t op);
    slot_valid[s] = op.valid;
    slot_store[s] = op.store;
    slot_addr[s] = op.addr;
    slot_be[s] = op.be;
    slot_wdata[s] = op.wdata;
    slot_tag[s] = op.tag;
  endfunction

  // Steps and drains run in the one process below, for the same reason as the AHB transfers: the simulator
  // inlines a task at each call.
  int          driver_requests = 0;
  int          driver_served = 0;
  bit          request_drain = 1'b0;
  slot_op_t    request_ops [3];
  bit          request_wr_valid = 1'b0;
  logic [10:0] request_wr_addr = '0;
  logic [255:0] request_wr_data = '0;
  bit          request_rd_valid = 1'b0;
  logic [10:0] request_rd_addr = '0;
  int          request_capture = 0;

  initial begin
    for (int s = 0; s < 3; s++) request_ops[s] = NO_OP;
  end

  // a step is accepted as a whole at the next edge, as the case files require
  initial forever begin
    bit need_slot;
    int waited;
    wait (driver_requests != driver_served);
    need_slot = request_ops[0].valid || request_ops[1].valid || request_ops[2].valid;
    waited = 0;
    if (request_drain) begin
      idle_ports();
      while (u_check.pending() > 0 || issue_hold || !dma_wr_ready) begin
        next_cycle();
        waited++;
        if (waited > 3000) begin
          failure($sformatf("%0d loads or DMA reads never answered", u_check.pending()));
          finish_bench();
        end
      end
      cycles(48);
    end else begin
      while ((need_slot && issue_hold) || (request_wr_valid && !dma_wr_ready) || (request_rd_valid && !dma_rd_ready)) begin
        idle_ports();
        next_cycle();
        waited++;
        if (waited > 5000) begin
          failure("step not presented: issue_hold or a DMA ready stuck for 5000 cycles");
          finish_bench();
        end
      end
      for (int s = 0; s < 3; s++) drive_slot(s, request_ops[s]);
      dma_wr_valid = request_wr_valid;
      dma_wr_addr = request_wr_addr;
      dma_wr_data = request_wr_data;
      dma_rd_valid = request_rd_valid;
      dma_rd_addr = request_rd_addr;
      next_cycle();
      request_capture = u_check.edge_index;
      if ((need_slot && pre_hold) || (request_wr_valid && !pre_wr_ready) || (request_rd_valid && !pre_rd_ready))
        failure($sformatf("step not accepted at edge %0d although hold and readies allowed it", request_capture));
      idle_ports();
    end
    driver_served++;
  end

  task automatic issue_step(input slot_op_t op0, input slot_op_t op1, input slot_op_t op2,
                            input bit wr_valid, input logic [10:0] wr_addr, input logic [255:0] wr_data,
                            input bit rd_valid, input logic [10:0] rd_addr, output int capture);
    request_drain = 1'b0;
    request_ops[0] = op0;
    request_ops[1] = op1;
    request_ops[2] = op2;
    request_wr_valid = wr_valid;
    request_wr_addr = wr_addr;
    request_wr_data = wr_data;
    request_rd_valid = rd_valid;
    request_rd_addr = rd_addr;
    driver_requests++;
    wait (driver_served == driver_requests);
    capture = request_capture;
  endtask

  task automatic issue_packet(input slot_op_t op0, input slot_op_t op1, input slot_op_t op2, output int capture);
    issue_step(op0, op1, op2, 1'b0, '0, '0, 1'b0, '0, capture);
  endtask

  task automatic dma_write(input logic [10:0] line, input logic [255:0] data);
    int capture;
    issue_step(NO_OP, NO_OP, NO_OP, 1'b1, line, data, 1'b0, '0, capture);
  endtask

  task automatic dma_read(input logic [10:0] line);
    int capture;
    issue_step(NO_OP, NO_OP, NO_OP, 1'b0, '0, '0, 1'b1, line, capture);
  endtask

  // wait until every load and DMA read has been answered and the queues have drained
  task automatic drain();
    request_drain = 1'b1;
    driver_requests++;
    wait (driver_served == driver_requests);
  endtask

  // DMA writes of random data make the lines known to the model
  task automatic init_lines(input logic [10:0] lines [$]);
    foreach (lines[i]) dma_write(lines[i], rand_line());
    idle_ports();
  endtask

  // random traffic
  typedef struct {
    int slot_percent;
    int store_percent;
    int partial_percent;
    int empty_be_percent;
    int same_bank_percent;
    int same_line_percent;
    int same_tag_percent;
    int tag_pool;
    int wr_percent;
    int rd_percent;
    int rsp_ready_percent;
    int rsp_stall_percent;
    int rsp_stall_cycles;
  } traffic_t;

  logic [10:0] work_lines [$];
  logic [10:0] bank_lines [8][$];
  bit          traffic_stop = 1'b0;

  function automatic traffic_t mixed_traffic();
    traffic_t cfg;
    cfg.slot_percent = 75;
    cfg.store_percent = 45;
    cfg.partial_percent = 35;
    cfg.empty_be_percent = 5;
    cfg.same_bank_percent = 35;
    cfg.same_line_percent = 20;
    cfg.same_tag_percent = 10;
    cfg.tag_pool = 24;
    cfg.wr_percent = 30;
    cfg.rd_percent = 30;
    cfg.rsp_ready_percent = 70;
    cfg.rsp_stall_percent = 1;
    cfg.rsp_stall_cycles = 40;
    return cfg;
  endfunction

  function automatic void set_work_lines(input int per_bank, input int first_index);
    work_lines.delete();
    for (int b = 0; b < 8; b++) begin
      bank_lines[b].delete();
      for (int i = 0; i < per_bank; i++) begin
        logic [10:0] line = line_of(b, (first_index + 37 * i + 11 * b) % 256);
        work_lines.push_back(line);
        bank_lines[b].push_back(line);
      end
    end
  endfunction

  function automatic logic [10:0] random_line();
    return work_lines[pick(work_lines.size())];
  endfunction

  function automatic logic [10:0] line_in_bank(input int bank);
    return bank_lines[bank][pick(bank_lines[bank].size())];
  endfunction

  function automatic logic [31:0] partial_be(input traffic_t cfg);
    logic [31:0] be;
    if (chance(cfg.empty_be_percent)) return '0;
    case (pick(4))
      0: be = rand32();
      1: be = 32'hFF << (8 * pick(4));
      2: be = 32'h1 << pick(32);
      default: be = rand32() & rand32();
    endcase
    if (be == ALL_BYTES) be[pick(32)] = 1'b0;
    return be;
  endfunction

  function automatic int free_tag(input traffic_t cfg);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int tag = pick(cfg.tag_pool);
      if (!issue_busy[tag]) return tag;
    end
    return -1;
  endfunction

  function automatic void random_packet(input traffic_t cfg, output slot_op_t pkt [3]);
    for (int s = 0; s < 3; s++) begin
      logic [10:0] line = random_line();
      int earlier = s > 0 ? pick(s) : 0;
      pkt[s] = NO_OP;
      if (!chance(cfg.slot_percent)) continue;
      if (s > 0 && pkt[earlier].valid) begin
        if (chance(cfg.same_line_percent)) line = pkt[earlier].addr[15:5];
        else if (chance(cfg.same_bank_percent)) line = line_in_bank(int'(pkt[earlier].addr[7:5]));
      end
      if (chance(cfg.store_percent)) begin
        pkt[s] = store_op(line, chance(cfg.partial_percent) ? partial_be(cfg) : ALL_BYTES, rand_line());
      end else begin
        int tag = free_tag(cfg);
        if (s > 0 && pkt[earlier].valid && !pkt[earlier].store && chance(cfg.same_tag_percent))
          tag = int'(pkt[earlier].tag);
        if (tag >= 0) pkt[s] = load_op(line, tag);
      end
    end
  endfunction

  task automatic traffic(input traffic_t cfg, input int count);
    slot_op_t pkt [3];
    bit live = 1'b0;
    int stall = 0;
    for (int s = 0; s < 3; s++) pkt[s] = NO_OP;
    for (int c = 0; c < count && !traffic_stop; c++) begin
      if (live && !pre_hold) live = 1'b0;
      if (dma_wr_valid && pre_wr_ready) dma_wr_valid = 1'b0;
      if (dma_rd_valid && pre_rd_ready) dma_rd_valid = 1'b0;

      // a held packet loses the loads whose tag has become busy, as the issue stage would hold them
      if (!live) begin
        random_packet(cfg, pkt);
        live = pkt[0].valid || pkt[1].valid || pkt[2].valid;
      end else begin
        for (int s = 0; s < 3; s++)
          if (pkt[s].valid && !pkt[s].store && issue_busy[pkt[s].tag]) pkt[s].valid = 1'b0;
      end
      for (int s = 0; s < 3; s++) drive_slot(s, pkt[s]);

      if (!dma_wr_valid && chance(cfg.wr_percent)) begin
        dma_wr_valid = 1'b1;
        dma_wr_addr = random_line();
        dma_wr_data = rand_line();
      end
      if (!dma_rd_valid && chance(cfg.rd_percent)) begin
        dma_rd_valid = 1'b1;
        dma_rd_addr = random_line();
      end

      if (stall > 0) begin
        dma_rsp_ready = 1'b0;
        stall--;
      end else if (chance(cfg.rsp_stall_percent)) begin
        dma_rsp_ready = 1'b0;
        stall = cfg.rsp_stall_cycles;
      end else begin
        dma_rsp_ready = chance(cfg.rsp_ready_percent);
      end
      next_cycle();
    end
    idle_ports();
    dma_rsp_ready = 1'b1;
  endtask

  // registers against the bench's own counts, at a quiet time
  task automatic check_counters();
    u_ahb.expect_read(REG_LOST_LOADS, 32'(u_check.lost_count), '1);
    u_ahb.expect_read(REG_QUEUED, 32'(u_check.u_queues.queued_writes), '1);
    u_ahb.expect_read(REG_HOLD_CYCLES, 32'(u_check.hold_count), '1);
    if (u_check.ecc_exact) begin
      u_ahb.expect_read(REG_ECC_CORR, 32'(u_check.ecc_corr_expected), '1);
      u_ahb.expect_read(REG_ECC_UNCORR, 32'(u_check.ecc_uncorr_expected), '1);
    end
  endtask

  task automatic clear_counters();
    u_ahb.expect_write(REG_LOST_LOADS, 32'h1);
    u_ahb.expect_write(REG_QUEUED, 32'h1);
    u_ahb.expect_write(REG_HOLD_CYCLES, 32'h1);
    u_ahb.expect_write(REG_ECC_CORR, 32'h1);
    u_ahb.expect_write(REG_ECC_UNCORR, 32'h1);
    u_ahb.expect_write(REG_ECC_LAST, 32'h1);
    u_check.clear_counts();
  endtask

  task automatic power_up();
    fork
      begin
        #0.2;
        rst_n = 1'b0;
      end
      u_ahb.reset_assert();
    join
    repeat (4) @(posedge hclk);
    u_ahb.reset_release();
    cycles(4);
    release_core_reset();
  endtask

  // rst_n rises half a period before edge E1, so the first transfer is accepted at E1 + 2
  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    next_cycle();
    next_cycle();
  endtask

  // power virus: three accesses to distinct banks and a DMA write to a fourth bank every cycle
  task automatic test_workload();
    localparam int WARMUP = 200;
    localparam int WINDOW = 1000;
    logic [31:0] lfsr = 32'hACE1_2345 ^ 32'(seed);
    logic [10:0] known [8][$];
    int tag = 0;
    slot_op_t pkt [3];
    bit live = 1'b0;
    int capture;

    for (int c = 0; c < WARMUP + WINDOW; c++) begin
      if (c == WARMUP) u_check.window(1'b1);
      if (live && !pre_hold) live = 1'b0;
      if (dma_wr_valid && pre_wr_ready) dma_wr_valid = 1'b0;

      if (!live) begin
        for (int s = 0; s < 3; s++) begin
          int bank = (3 * c + s) % 8;
          // the kind alternates by slot and every two cycles, so loads reach every bank
          if ((s + c / 2) % 2 == 0 || known[bank].size() == 0) begin
            logic [255:0] data;
            logic [10:0] line;
            for (int k = 0; k < 8; k++) begin
              lfsr = lfsr32(lfsr);
              data[32*k +: 32] = lfsr;
            end
            line = line_of(bank, int'(lfsr[15:8]));
            pkt[s] = store_op(line, ALL_BYTES, data);
            known[bank].push_back(line);
            if (known[bank].size() > 16) void'(known[bank].pop_front());
          end else begin
            pkt[s] = load_op(known[bank][pick(known[bank].size())], tag);
            tag = (tag + 1) % 64;
          end
          drive_slot(s, pkt[s]);
        end
        live = 1'b1;
      end

      if (!dma_wr_valid) begin
        int bank = (3 * c + 3) % 8;
        for (int k = 0; k < 8; k++) begin
          lfsr = lfsr32(lfsr);
          dma_wr_data[32*k +: 32] = lfsr;
        end
        dma_wr_addr = line_of(bank, int'(lfsr[23:16]));
        dma_wr_valid = 1'b1;
        known[bank].push_back(dma_wr_addr);
        if (known[bank].size() > 16) void'(known[bank].pop_front());
      end
      next_cycle();
    end
    u_check.window(1'b0);
    drain();

    // losing loads: two loads to one bank with an empty replay queue and the bank free in the next cycle
    for (int b = 0; b < 8; b += 3) begin
      issue_packet(load_op(known[b][0], 1), load_op(known[b][1], 2), NO_OP, capture);
      cycles(12);
      if (u_check.load_latency(capture, 0) != 6)
        failure($sformatf("probe in bank %0d: winning load latency %0d", b, u_check.load_latency(capture, 0)));
      if (u_check.load_latency(capture, 1) != 7)
        failure($sformatf("probe in bank %0d: load that lost with an empty replay queue returned after %0d edges, expected 7",
                          b, u_check.load_latency(capture, 1)));
    end
    drain();
    check_counters();
    if (u_check.window_banks != 8'hFF)
      failure($sformatf("winning loads measured in banks %b only", u_check.window_banks));
    u_check.print_figures();
  endtask

  task automatic test_random();
    traffic_t cfg = mixed_traffic();
    set_work_lines(4, 20 + 3 * seed);
    init_lines(work_lines);
    drain();
    traffic(cfg, 12000);
    drain();
    check_counters();

    // two lines a bank and more collisions
    set_work_lines(2, 20 + 3 * seed);
    cfg.slot_percent = 90;
    cfg.same_bank_percent = 60;
    cfg.same_line_percent = 35;
    cfg.same_tag_percent = 25;
    cfg.tag_pool = 10;
    traffic(cfg, 6000);
    drain();
    check_counters();
  endtask

  // a load that must lose shows as a return later than six edges
  task automatic expect_outcome(input int capture, input int slot, input bit wins, input string what);
    int latency = u_check.load_latency(capture, slot);
    if (latency < 0)
      failure($sformatf("%s: load of slot %0d captured at edge %0d has not returned", what, slot, capture));
    else if (wins && latency != 6)
      failure($sformatf("%s: load of slot %0d should win its bank, returned after %0d edges", what, slot, latency));
    else if (!wins && latency == 6)
      failure($sformatf("%s: load of slot %0d should lose, returned after six edges", what, slot));
  endtask

  // one tag under watch: its busy bit and its last return, sampled mid-cycle
  int           watch_tag = -1;
  bit           watch_busy = 1'b0;
  int           watch_edge = -1;
  int           watch_port = -1;
  logic [255:0] watch_data = '0;
  logic         watch_ecc = 1'b0;

  always @(negedge clk) begin
    if (watch_tag >= 0) begin
      if (issue_busy[watch_tag] !== 1'b0) watch_busy = 1'b1;
      for (int r = 0; r < 3; r++) begin
        if (ret_valid[r] === 1'b1 && ret_tag[r] == 6'(watch_tag)) begin
          watch_edge = u_check.edge_index;
          watch_port = r;
          watch_data = ret_data[r];
          watch_ecc = ret_ecc[r];
        end
      end
    end
  end

  function automatic void watch(input int tag);
    watch_tag = tag;
    watch_busy = 1'b0;
    watch_edge = -1;
    watch_port = -1;
  endfunction

  task automatic expect_watched(input string what, input int capture, input int slot);
    if (watch_edge != capture + 6 || watch_port != slot || watch_busy)
      failure($sformatf("%s: load of slot %0d with tag %0d captured at edge %0d returned at edge %0d on port %0d with its busy bit %s, expected edge %0d on port %0d and the busy bit never set",
                        what, slot, watch_tag, capture, watch_edge, watch_port, watch_busy ? "set" : "clear",
                        capture + 6, slot));
    watch_tag = -1;
  endtask

  // Neither the aged DMA read nor the replay head takes or drains its bank while its line is the previous
  // cycle's partial store, although an older write to the line is queued behind a queue head that may drain.
  // The bank then goes to a slot load.
  task automatic rules_after_partial();
    logic [10:0] lines [$];
    logic [10:0] far = line_of(5, 0);
    int c0, c1, c2, read_at, capture;

    for (int i = 0; i < 10; i++) lines.push_back(line_of(2, i));
    lines.push_back(far);
    init_lines(lines);
    drain();

    // the replay head's line is the partial store's
    watch(3);
    issue_packet(load_op(lines[3], 1), store_op(lines[0], 32'h0000_00F0, rand_line()),
                 store_op(lines[1], 32'h0F00_0000, rand_line()), c0);
    issue_packet(store_op(lines[0], ALL_BYTES, rand_line()), load_op(lines[0], 2), NO_OP, c1);
    issue_packet(store_op(far, ALL_BYTES, rand_line()), load_op(lines[2], 3), NO_OP, c2);
    drain();
    if (c1 != c0 + 1 || c2 != c0 + 2)
      failure($sformatf("replay head behind a partial store: packets accepted at edges %0d, %0d and %0d", c0, c1, c2));
    expect_watched("replay head on the partial store's line", c2, 1);

    // the aged DMA read's line is the partial store's: the read ages in the cycle after the last load and
    // drains the partial store, and its older full store waits behind another line's store
    watch(30);
    issue_packet(load_op(lines[6], 20), store_op(lines[4], 32'h0000_FF00, rand_line()),
                 store_op(lines[5], ALL_BYTES, rand_line()), c0);
    issue_step(load_op(lines[7], 21), store_op(lines[4], ALL_BYTES, rand_line()), NO_OP, 1'b0, '0, '0, 1'b1,
               lines[4], read_at);
    for (int i = 0; i < 7; i++) issue_packet(load_op(lines[6 + i % 4], 22 + i), NO_OP, NO_OP, capture);
    issue_packet(NO_OP, NO_OP, NO_OP, capture);
    issue_packet(load_op(lines[8], 30), NO_OP, NO_OP, capture);
    drain();
    if (read_at != c0 + 1 || capture != read_at + 9)
      failure($sformatf("aged DMA read behind a partial store: read accepted at edge %0d, the load at %0d", read_at,
                        capture));
    expect_watched("aged DMA read on the partial store's line", capture, 0);
  endtask

  task automatic test_partial();
    logic [10:0] a0 = line_of(2, 10);
    logic [10:0] a1 = line_of(2, 11);
    logic [10:0] a2 = line_of(2, 12);
    logic [10:0] b0 = line_of(5, 10);
    logic [10:0] lines [$] = '{a0, a1, a2, b0};
    int c0, c1, c2, c3;
    traffic_t cfg = mixed_traffic();

    init_lines(lines);
    drain();

    // the line is blocked in the next cycle and the bank in the one after
    issue_packet(store_op(a0, 32'h0000_0F0F, rand_line()), NO_OP, NO_OP, c0);
    issue_packet(load_op(a0, 1), NO_OP, NO_OP, c1);
    issue_packet(load_op(a1, 2), NO_OP, NO_OP, c2);
    issue_packet(load_op(b0, 3), NO_OP, NO_OP, c3);
    drain();
    expect_outcome(c1, 0, 1'b0, "load of a partial store's line in the next cycle");
    expect_outcome(c2, 0, 1'b0, "load of a partial store's bank two cycles later");
    expect_outcome(c3, 0, 1'b1, "load of another bank three cycles after a partial store");

    issue_packet(store_op(a0, 32'hF000_0001, rand_line()), NO_OP, NO_OP, c0);
    issue_packet(load_op(a1, 4), NO_OP, NO_OP, c1);
    issue_packet(load_op(b0, 5), NO_OP, NO_OP, c2);
    drain();
    expect_outcome(c1, 0, 1'b1, "load of another line of a partial store's bank in the next cycle");
    expect_outcome(c2, 0, 1'b1, "load of another bank two cycles after a partial store");

    // partial stores back to back, then loads of the merged line
    issue_packet(store_op(a0, 32'h0000_00FF, rand_line()), NO_OP, NO_OP, c0);
    issue_packet(store_op(a0, 32'h0000_FF00, rand_line()), NO_OP, NO_OP, c1);
    issue_packet(load_op(a0, 6), store_op(a1, 32'h00FF_0000, rand_line()), NO_OP, c2);
    issue_packet(load_op(a1, 7), load_op(a0, 8), NO_OP, c3);
    drain();

    // store then load of one line in a packet
    issue_packet(store_op(a0, 32'h1234_5678, rand_line()), load_op(a0, 9), NO_OP, c0);
    drain();
    expect_outcome(c0, 1, 1'b0, "load after a store to its line in the same packet");

    // load then store of one line in a packet
    issue_packet(load_op(a0, 10), store_op(a0, 32'h8765_4321, rand_line()), load_op(a0, 11), c0);
    drain();
    expect_outcome(c0, 0, 1'b1, "load before a store to its line in the same packet");
    expect_outcome(c0, 2, 1'b0, "load after a store to its line in the same packet");

    // full store, partial store and load of one line in a packet, and an empty store
    issue_packet(store_op(a2, ALL_BYTES, rand_line()), store_op(a2, 32'h0F0F_0F0F, rand_line()), load_op(a2, 12), c0);
    issue_packet(store_op(a2, 32'h0, rand_line()), NO_OP, NO_OP, c1);
    issue_packet(load_op(a2, 13), NO_OP, NO_OP, c2);
    drain();

    // partial stores to every line of the bank in consecutive cycles, with loads behind them
    for (int i = 0; i < 6; i++)
      issue_packet(store_op(lines[i % 3], rand32(), rand_line()), load_op(lines[(i + 1) % 3], 14 + i),
                   load_op(b0, 20 + i), c0);
    drain();
    check_counters();

    rules_after_partial();
    check_counters();

    // random traffic dominated by partial stores on few lines
    set_work_lines(2, 10);
    init_lines(work_lines);
    drain();
    cfg.store_percent = 60;
    cfg.partial_percent = 80;
    cfg.same_bank_percent = 60;
    cfg.same_line_percent = 40;
    cfg.wr_percent = 10;
    cfg.rd_percent = 10;
    traffic(cfg, 8000);
    drain();
    check_counters();
  endtask

  task automatic test_dma();
    logic [10:0] d0 = line_of(4, 30);
    logic [10:0] d1 = line_of(4, 31);
    logic [10:0] d2 = line_of(4, 32);
    logic [10:0] d3 = line_of(4, 33);
    logic [10:0] lines [$] = '{d0, d1, d2, d3};
    logic [10:0] others [$] = '{d1, d2, d3};
    traffic_t cfg = mixed_traffic();
    int capture;
    int reads_before;

    init_lines(lines);
    drain();

    // a read that waits 8 cycles goes ahead of slot loads to its bank
    issue_step(NO_OP, NO_OP, NO_OP, 1'b0, '0, '0, 1'b1, d0, capture);
    for (int i = 0; i < 24; i++) issue_packet(load_op(others[i % 3], 32 + i), NO_OP, NO_OP, reads_before);
    drain();
    if (u_check.last_response_edge < 0 || u_check.last_response_edge - capture > 24)
      failure($sformatf("DMA read accepted at edge %0d against slot loads to its bank answered at edge %0d",
                        capture, u_check.last_response_edge));

    // DMA write and DMA read of one line in a cycle
    issue_step(NO_OP, NO_OP, NO_OP, 1'b1, d1, rand_line(), 1'b1, d1, capture);
    // waiting read, then a later store to its line
    issue_step(load_op(d1, 1), NO_OP, NO_OP, 1'b0, '0, '0, 1'b1, d0, capture);
    issue_packet(load_op(d2, 2), store_op(d0, ALL_BYTES, rand_line()), NO_OP, capture);
    issue_packet(load_op(d3, 3), NO_OP, NO_OP, capture);
    issue_packet(NO_OP, NO_OP, NO_OP, capture);
    issue_packet(load_op(d0, 4), NO_OP, NO_OP, capture);
    drain();
    // slot store with a DMA read, a DMA write, or slot loads of the same line
    issue_step(store_op(d3, ALL_BYTES, rand_line()), NO_OP, NO_OP, 1'b0, '0, '0, 1'b1, d3, capture);
    issue_step(store_op(d1, ALL_BYTES, rand_line()), NO_OP, NO_OP, 1'b1, d1, rand_line(), 1'b0, '0, capture);
    issue_step(load_op(d2, 5), load_op(d2, 6), NO_OP, 1'b1, d2, rand_line(), 1'b0, '0, capture);
    issue_step(load_op(d1, 7), store_op(d3, 32'h00FF_FF00, rand_line()), NO_OP, 1'b0, '0, '0, 1'b1, d3, capture);
    drain();

    for (int bank = 0; bank < 8; bank++) read_behind_queue(bank);

    reads_beside_load_stream(400, 1'b0);
    reads_beside_load_stream(300, 1'b1);
    check_counters();

    // with dma_rsp_ready low the response buffer takes four reads
    set_work_lines(3, 40);
    init_lines(work_lines);
    drain();
    reads_before = u_check.dma_reads_accepted;
    cfg.rd_percent = 100;
    cfg.rsp_ready_percent = 0;
    cfg.rsp_stall_percent = 0;
    traffic(cfg, 300);
    if (u_check.dma_reads_accepted - reads_before != 4)
      failure($sformatf("%0d DMA reads accepted while dma_rsp_ready was low, the response buffer has four entries",
                        u_check.dma_reads_accepted - reads_before));
    drain();

    cfg = mixed_traffic();
    cfg.slot_percent = 60;
    cfg.wr_percent = 60;
    cfg.rd_percent = 70;
    cfg.rsp_ready_percent = 50;
    cfg.rsp_stall_percent = 3;
    cfg.rsp_stall_cycles = 150;
    traffic(cfg, 8000);
    drain();
    check_counters();
  endtask

  // Slot 0 loads to bank 3 in every accepted packet, lines 1 to 3 in turn, while the DMA engine reads line 0 of
  // each bank in turn and takes every response at once. No write is queued, so every read is granted by its
  // twelfth cycle in the register and its response is shown six edges after the grant at the latest, for a
  // read accepted at edge a by the cycle after edge a + 17. dma_rd_ready is then low for at most 12 cycles in a
  // row. With replay_first, a packet with a second load to bank 3 leaves a replay head there at the start.
  task automatic reads_beside_load_stream(input int packets, input bit replay_first);
    localparam int RESPONSE_LIMIT = 17;
    localparam int READY_LOW_LIMIT = 12;
    logic [10:0] loads [3];
    logic [10:0] lines [$];
    int accepted [$];
    int sent = 0;
    int tag = 0;
    int live_tag = 0;
    int bank = 0;
    int reads = 0;
    int wait_max = 0;
    int low_run = 0;
    int low_max = 0;
    int waited = 0;
    int capture;
    bit live = 1'b0;

    for (int i = 0; i < 3; i++) loads[i] = line_of(3, 1 + i);
    for (int b = 0; b < 8; b++) lines.push_back(line_of(b, 0));
    for (int i = 0; i < 3; i++) lines.push_back(loads[i]);
    init_lines(lines);
    drain();
    dma_rsp_ready = 1'b1;
    if (replay_first) issue_packet(load_op(loads[0], 62), load_op(loads[1], 63), NO_OP, capture);

    while (sent < packets || accepted.size() > 0 || dma_rd_valid) begin
      // the last edge and the cycle after it
      if (live && !pre_hold) begin
        live = 1'b0;
        sent++;
      end
      if (dma_rd_valid && pre_rd_ready) begin
        accepted.push_back(u_check.edge_index);
        dma_rd_valid = 1'b0;
      end
      if (dma_rsp_valid && accepted.size() > 0) begin
        int accept_edge = accepted.pop_front();
        reads++;
        if (u_check.edge_index - accept_edge > wait_max) wait_max = u_check.edge_index - accept_edge;
        if (u_check.edge_index > accept_edge + RESPONSE_LIMIT)
          failure($sformatf("DMA read accepted at edge %0d beside a load stream to bank 3 shown after edge %0d, expected by edge %0d",
                            accept_edge, u_check.edge_index, accept_edge + RESPONSE_LIMIT));
      end
      low_run = dma_rd_ready ? 0 : low_run + 1;
      if (low_run > low_max) low_max = low_run;
      if (low_run == READY_LOW_LIMIT + 1)
        failure($sformatf("dma_rd_ready low for more than %0d cycles beside a load stream to bank 3, from edge %0d",
                          READY_LOW_LIMIT, u_check.edge_index - READY_LOW_LIMIT));

      // the next cycle; a held load whose tag has become busy takes another tag
      if (sent < packets && (!live || issue_busy[live_tag])) begin
        for (int i = 0; i < 64 && issue_busy[tag]; i++) tag = (tag + 1) % 64;
        drive_slot(0, load_op(loads[sent % 3], tag));
        live_tag = tag;
        tag = (tag + 1) % 64;
        live = 1'b1;
      end else if (sent >= packets) begin
        slot_valid = '0;
      end
      if (!dma_rd_valid && sent < packets) begin
        dma_rd_valid = 1'b1;
        dma_rd_addr = line_of(bank % 8, 0);
        bank++;
      end
      next_cycle();
      waited++;
      if (waited > 4 * packets + 1000) begin
        failure("load stream beside DMA reads did not end");
        break;
      end
    end
    idle_ports();
    drain();
    $display("load stream to bank 3, %0d packets, replay head at the start %0d: %0d DMA reads, longest wait %0d edges from acceptance to response, dma_rd_ready low for at most %0d cycles in a row",
             packets, replay_first, reads, wait_max, low_max);
  endtask

  // A DMA read of a line with an older queued write, once at each entry of the bank's queue. Slot loads to the
  // bank keep the queue from draining until the read has waited 8 cycles, then the write drains ahead of the
  // read. Full and partial stores alternate, so that every entry also holds a partial store once.
  task automatic read_behind_queue(input int bank);
    logic [10:0] lines [$];
    int capture;
    int tag = 40;
    int queued_at [18];
    for (int i = 0; i < 6; i++) lines.push_back(line_of(bank, 240 + i));
    init_lines(lines);
    drain();
    for (int entry = 0; entry < 18; entry++) begin
      logic [10:0] target = lines[entry % 2];
      issue_step(load_op(lines[2 + entry % 4], tag), store_op(target, entry % 2 ? 32'h00FF_F00F : ALL_BYTES, rand_line()),
                 NO_OP, 1'b0, '0, '0, 1'b1, target, queued_at[entry]);
      // The loads stop when the read ages. Loads after that would lose to it and replay, and a replay head
      // would then take the bank from the next load beside a store.
      for (int c = 0; c < 7; c++) begin
        tag = tag == 63 ? 40 : tag + 1;
        issue_packet(load_op(lines[2 + c % 4], tag), NO_OP, NO_OP, capture);
      end
      tag = tag == 63 ? 40 : tag + 1;
    end
    drain();
    for (int entry = 0; entry < 18; entry++)
      if (u_check.load_latency(queued_at[entry], 0) != 6)
        failure($sformatf("bank %0d, queue entry %0d: the load beside the queued store did not win its bank", bank,
                          entry));
  endtask

  // ECC_INJECT settings
  function automatic logic [31:0] inject(input int word, input int bit_a, input int bit_b);
    logic [31:0] value = 32'h8000_0000;
    value[17:16] = 2'(word);
    if (bit_a >= 0) value[7:0] = {1'b1, 7'(bit_a)};
    if (bit_b >= 0) value[15:8] = {1'b1, 7'(bit_b)};
    return value;
  endfunction

  task automatic arm(input logic [31:0] value);
    u_ahb.expect_write(REG_ECC_INJECT, value);
    u_ahb.expect_read(REG_ECC_INJECT, value, INJECT_MASK);
  endtask

  task automatic expect_disarmed();
    logic [31:0] value;
    int resp;
    u_ahb.read(REG_ECC_INJECT, value, resp);
    if (resp != AHB_OKAY || value[31])
      failure($sformatf("ECC_INJECT reads 0x%08h (response %0d) after the injected write, ARM should have cleared",
                        value, resp));
  endtask

  task automatic expect_ecc(input int corrected, input int uncorrectable, input logic [31:0] last);
    u_ahb.expect_read(REG_ECC_CORR, 32'(corrected), '1);
    u_ahb.expect_read(REG_ECC_UNCORR, 32'(uncorrectable), '1);
    u_ahb.expect_read(REG_ECC_LAST, last, LAST_MASK);
    if (u_check.ecc_corr_expected != corrected || u_check.ecc_uncorr_expected != uncorrectable)
      failure($sformatf("model counts %0d corrected and %0d uncorrectable reads, the test expects %0d and %0d",
                        u_check.ecc_corr_expected, u_check.ecc_uncorr_expected, corrected, uncorrectable));
  endtask

  function automatic logic [31:0] last_of(input bit uncorrectable, input int word, input logic [10:0] line);
    return ecc_last_value(uncorrectable, word, int'(line[2:0]), int'(line[10:3]));
  endfunction

  task automatic test_ecc();
    logic [10:0] x = line_of(0, 70);
    logic [10:0] y = line_of(7, 71);
    logic [10:0] z = line_of(5, 72);
    logic [10:0] w = line_of(6, 73);
    logic [10:0] p = line_of(3, 74);
    logic [10:0] q = line_of(7, 75);
    logic [10:0] r = line_of(0, 76);
    logic [10:0] s = line_of(0, 77);
    logic [10:0] lines [$] = '{x, y, z, w, p, q, r, s};
    int capture;

    init_lines(lines);
    drain();
    clear_counters();
    expect_ecc(0, 0, 32'h0);

    // single data bit of a slot store, seen by a load and a DMA read
    arm(inject(2, 13, -1));
    issue_packet(store_op(x, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    u_check.plant(x, 2, 1);
    expect_disarmed();
    issue_packet(load_op(x, 1), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(1, 0, last_of(1'b0, 2, x));
    dma_read(x);
    drain();
    expect_ecc(2, 0, last_of(1'b0, 2, x));

    // single check bit of a DMA write
    arm(inject(0, 67, -1));
    dma_write(y, rand_line());
    drain();
    u_check.plant(y, 0, 1);
    expect_disarmed();
    issue_packet(load_op(y, 2), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(3, 0, last_of(1'b0, 0, y));

    // a bit number above 71 flips nothing
    arm(inject(1, 100, -1));
    issue_packet(store_op(z, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    expect_disarmed();
    issue_packet(load_op(z, 3), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(3, 0, last_of(1'b0, 0, y));

    // double error, seen by a load and a DMA read
    arm(inject(3, 5, 40));
    issue_packet(store_op(w, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    u_check.plant(w, 3, 2);
    expect_disarmed();
    issue_packet(load_op(w, 4), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(3, 1, last_of(1'b1, 3, w));
    dma_read(w);
    drain();
    expect_ecc(3, 2, last_of(1'b1, 3, w));

    // partial stores to another word and to the poisoned word keep the error
    issue_packet(store_op(w, 32'h0000_0F00, rand_line()), NO_OP, NO_OP, capture);
    drain();
    issue_packet(load_op(w, 5), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(3, 4, last_of(1'b1, 3, w));
    issue_packet(store_op(w, 32'h0F00_0000, rand_line()), NO_OP, NO_OP, capture);
    drain();
    issue_packet(load_op(w, 6), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(3, 6, last_of(1'b1, 3, w));

    // a partial store writes a corrected word back clean
    issue_packet(store_op(x, 32'h0000_000F, rand_line()), NO_OP, NO_OP, capture);
    drain();
    issue_packet(load_op(x, 7), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(4, 6, last_of(1'b0, 2, x));

    // a full store replaces the poisoned line
    issue_packet(store_op(w, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    issue_packet(load_op(w, 8), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(4, 6, last_of(1'b0, 2, x));

    // two corrected reads in one cycle log the lower bank
    arm(inject(1, 70, -1));
    issue_packet(store_op(p, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    u_check.plant(p, 1, 1);
    arm(inject(3, 0, -1));
    issue_packet(store_op(q, ALL_BYTES, rand_line()), NO_OP, NO_OP, capture);
    drain();
    u_check.plant(q, 3, 1);
    u_ahb.expect_write(REG_ECC_LAST, 32'h0);
    issue_packet(load_op(q, 9), load_op(p, 10), NO_OP, capture);
    drain();
    expect_ecc(6, 6, last_of(1'b0, 1, p));

    // a queued store carries the injection as it drains
    arm(inject(0, 33, -1));
    issue_packet(load_op(r, 11), store_op(s, ALL_BYTES, rand_line()), NO_OP, capture);
    drain();
    u_check.plant(s, 0, 1);
    expect_disarmed();
    issue_packet(load_op(s, 12), NO_OP, NO_OP, capture);
    drain();
    expect_ecc(7, 6, last_of(1'b0, 0, s));

    ecc_rewritten_word();
    ecc_poison_patterns();
    ecc_last_matrix();
    for (int word = 0; word < 4; word++) inject_sweep(0, word);
    inject_sweep(5, 3);

    // counters and log clear on any write
    u_ahb.expect_write(REG_ECC_CORR, 32'hFFFF_FFFF);
    u_ahb.expect_write(REG_ECC_UNCORR, 32'h0);
    u_ahb.expect_write(REG_ECC_LAST, 32'h1234_5678);
    u_check.clear_ecc();
    expect_ecc(0, 0, 32'h0);
    check_counters();
  endtask

  int ecc_tag = 0;

  task automatic ecc_load(input logic [10:0] line);
    int capture;
    issue_packet(load_op(line, ecc_tag), NO_OP, NO_OP, capture);
    ecc_tag = (ecc_tag + 1) % 64;
  endtask

  // one load, then ECC_LAST once the load's read has been logged
  task automatic ecc_load_last(input logic [10:0] line, input logic [31:0] last);
    ecc_load(line);
    cycles(10);
    u_ahb.expect_read(REG_ECC_LAST, last, LAST_MASK);
  endtask

  // full-line store whose write carries an injection
  task automatic injected_store(input logic [10:0] line, input logic [255:0] data, input int word, input int bit_a,
                                input int bit_b);
    int capture;
    u_ahb.expect_write(REG_ECC_INJECT, inject(word, bit_a, bit_b));
    issue_packet(store_op(line, ALL_BYTES, data), NO_OP, NO_OP, capture);
    u_check.plant(line, word, bit_b >= 0 ? 2 : 1);
  endtask

  task automatic partial_store(input logic [10:0] line, input logic [31:0] be);
    int capture;
    issue_packet(store_op(line, be, rand_line()), NO_OP, NO_OP, capture);
    drain();
  endtask

  // A partial store that writes all eight bytes of a word that its read found uncorrectable encodes that word
  // afresh. With one byte of the word left, the word is written back poisoned.
  task automatic ecc_rewritten_word();
    logic [10:0] v = line_of(0, 78);
    logic [10:0] u = line_of(0, 79);
    logic [10:0] t = line_of(0, 80);

    injected_store(v, rand_line(), 1, 17, 60);
    drain();
    ecc_load_last(v, last_of(1'b1, 1, v));
    partial_store(v, 32'h0000_7F00);
    ecc_load_last(v, last_of(1'b1, 1, v));
    partial_store(v, 32'h0000_FF00);
    ecc_load_last(v, last_of(1'b1, 1, v));
    drain();
    check_counters();

    injected_store(u, rand_line(), 2, 3, 44);
    drain();
    partial_store(u, 32'h00FE_0000);
    ecc_load_last(u, last_of(1'b1, 2, u));
    partial_store(u, 32'hFFFF_0000);
    ecc_load_last(u, last_of(1'b1, 2, u));
    drain();
    check_counters();

    // the write-back of a partial store carries an injection: an uncorrectable word 3 is logged ahead of a
    // corrected word 0
    injected_store(t, rand_line(), 3, 66, 69);
    drain();
    u_ahb.expect_write(REG_ECC_INJECT, inject(0, 5, -1));
    partial_store(t, 32'h0000_0F00);
    expect_disarmed();
    u_check.plant(t, 0, 1);
    ecc_load_last(t, last_of(1'b1, 3, t));
    drain();
    check_counters();
  endtask

  // Poisoned words of several data values in each word of bank 0: two check bits flipped by the store, then
  // written back with the check byte inverted by a partial store to another word, twice
  task automatic ecc_poison_patterns();
    logic [10:0] lines [$];
    int words [$];
    for (int word = 0; word < 4; word++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        logic [10:0] line = line_of(0, 84 + 3 * word + pattern);
        logic [255:0] data = rand_line();
        data[64*word +: 64] = pattern == 0 ? 64'h0 : pattern == 1 ? '1 : {rand32(), rand32()};
        injected_store(line, data, word, 64 + pattern, 71 - word);
        lines.push_back(line);
        words.push_back(word);
      end
    end
    drain();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (lines[i]) begin
        logic [31:0] be = 32'h1 << (8 * ((words[i] + 1 + pass) % 4) + i % 8);
        int capture;
        issue_packet(store_op(lines[i], be, rand_line()), NO_OP, NO_OP, capture);
      end
      drain();
      foreach (lines[i]) ecc_load_last(lines[i], last_of(1'b1, words[i], lines[i]));
      dma_read(lines[pass]);
      drain();
      check_counters();
    end
  endtask

  // ECC_LAST of a corrected and of an uncorrectable word in each word of each bank
  task automatic ecc_last_matrix();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 4; word++) begin
        for (int flips = 1; flips <= 2; flips++) begin
          logic [10:0] line = line_of(bank, 120 + 8 * word + 2 * flips);
          int bit_a = (7 * bank + 19 * word + flips) % 72;
          injected_store(line, rand_line(), word, bit_a, flips == 2 ? (bit_a + 29) % 72 : -1);
          ecc_load_last(line, last_of(flips == 2, word, line));
        end
      end
    end
    drain();
    check_counters();
  endtask

  // Every bit number through both injection settings, two flips a write, in one word of one bank. A flip that
  // goes missing leaves a corrected word where an uncorrectable one is expected.
  task automatic inject_sweep(input int bank, input int word);
    logic [10:0] lines [$];
    for (int position = 0; position < 72; position++) begin
      logic [10:0] line = line_of(bank, 160 + position);
      injected_store(line, rand_line(), word, position, (position + 37) % 72);
      lines.push_back(line);
    end
    drain();
    foreach (lines[i]) ecc_load(lines[i]);
    drain();
    u_ahb.expect_read(REG_ECC_LAST, last_of(1'b1, word, lines[71]), LAST_MASK);
    check_counters();
  endtask

  task automatic test_bist(input bit with_fault);
    int fault [5] = '{-1, 0, 0, 0, 0};
    int fail_macro [8] = '{default: -1};
    int fail_line [8] = '{default: 0};
    string arg;
    traffic_t cfg = mixed_traffic();
    int responses;
    int length;

    if (with_fault) begin
      if (!$value$plusargs("sram_fault=%s", arg) ||
          $sscanf(arg, "%d,%d,%d,%d,%d", fault[0], fault[1], fault[2], fault[3], fault[4]) != 5) begin
        failure("test bist_fault needs +sram_fault=bank,macro,line,bit,value");
        return;
      end
      fail_macro[fault[0]] = fault[1];
      fail_line[fault[0]] = fault[2];
    end

    set_work_lines(2, 50);
    init_lines(work_lines);
    drain();
    clear_counters();
    if (!with_fault) bist_in_traffic();

    // traffic in flight and a DMA response waiting when BIST starts
    cfg.rd_percent = 0;
    traffic(cfg, 60);
    dma_rsp_ready = 1'b0;
    dma_read(work_lines[0]);
    responses = u_check.responses_checked;
    u_check.expect_bist();
    u_ahb.expect_write(REG_BIST_CTRL, 32'h1);
    if (issue_hold !== 1'b1 || dma_wr_ready !== 1'b0 || dma_rd_ready !== 1'b0)
      failure($sformatf("after BIST_CTRL.START: issue_hold %b dma_wr_ready %b dma_rd_ready %b", issue_hold,
                        dma_wr_ready, dma_rd_ready));
    cycles(40);
    dma_rsp_ready = 1'b1;
    cycles(20);
    if (u_check.responses_checked != responses + 1 || !issue_hold)
      failure("DMA response waiting at the BIST start was not delivered while BIST ran");

    await_bist(length);
    if (length > 2560 + 150)
      failure($sformatf("issue_hold high for %0d cycles around BIST, March C- takes 2,560 cycles and the pipeline",
                        length));
    check_bist_results(fail_macro, fail_line);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'h1);
    check_counters();

    if (!with_fault) begin
      set_work_lines(2, 90);
      init_lines(work_lines);
      drain();
      traffic(mixed_traffic(), 1500);
      drain();
      check_counters();
      check_bist_results('{default: -1}, '{default: 0});
    end else begin
      // a core reset clears the results
      assert_core_reset();
      cycles(10);
      release_core_reset();
      check_reset_values();
      bist_fault_runs(fault[2]);
    end
  endtask

  // poll BIST_STATUS until DONE, then the hold and readies must be released
  task automatic await_bist(output int length);
    logic [31:0] status;
    int resp;
    int waited = 0;
    bit running_seen = 1'b0;
    do begin
      cycles(200);
      waited += 200;
      u_ahb.read(REG_BIST_STATUS, status, resp);
      if (resp != AHB_OKAY) failure("BIST_STATUS read not OKAY");
      if (status[1]) begin
        running_seen = 1'b1;
        if (status[0]) failure($sformatf("BIST_STATUS 0x%08h has DONE and RUNNING together", status));
        u_ahb.expect_read(REG_BIST_CTRL, 32'h1, 32'h1);
        if (!issue_hold || dma_wr_ready || dma_rd_ready) failure("issue_hold or a DMA ready released while BIST runs");
      end
    end while (!status[0] && waited < 4000);
    if (!status[0]) failure("BIST_STATUS.DONE not set 4000 cycles after the start");
    if (!running_seen) failure("BIST_STATUS.RUNNING never seen");
    u_check.forget_all();
    cycles(4);
    if (issue_hold || !dma_wr_ready || !dma_rd_ready) failure("issue_hold or a DMA ready not released after BIST");
    length = u_check.hold_fall_edge - u_check.u_queues.bist_begin;
    $display("issue_hold was high for %0d cycles from the BIST start", length);
    if (length < 2560)
      failure($sformatf("issue_hold high for %0d cycles from the BIST start, March C- takes 2,560 cycles", length));
  endtask

  // Partial stores to one bank with loads of their lines behind them, and DMA reads of the same lines. The loads
  // replay behind the queued stores, and each partial store holds the bank for three cycles, so that the queues
  // take long to drain.
  task automatic deep_queue_traffic(input logic [10:0] lines [$]);
    slot_op_t pkt [3];
    bit live = 1'b0;
    int tag = 0;
    int count = 0;
    while (!traffic_stop) begin
      if (live && !pre_hold) live = 1'b0;
      if (dma_rd_valid && pre_rd_ready) dma_rd_valid = 1'b0;
      if (!live) begin
        logic [10:0] line = lines[count % lines.size()];
        for (int i = 0; i < 64 && issue_busy[tag]; i++) tag = (tag + 1) % 64;
        pkt[0] = store_op(line, 32'h0000_00FF << (8 * (count % 4)), rand_line());
        pkt[1] = load_op(line, tag);
        pkt[2] = store_op(lines[(count + 1) % lines.size()], 32'h00FF_0000 >> (8 * (count % 3)), rand_line());
        for (int s = 0; s < 3; s++) drive_slot(s, pkt[s]);
        tag = (tag + 1) % 64;
        count++;
        live = 1'b1;
      end
      if (!dma_rd_valid) begin
        dma_rd_valid = 1'b1;
        dma_rd_addr = lines[(count + 2) % lines.size()];
      end
      next_cycle();
    end
    idle_ports();
    traffic_running = 1'b0;
  endtask

  // BIST started by an AHB write while that traffic keeps coming: every access taken before the hold rose
  // completes with its own data, and all banks pass
  task automatic bist_in_traffic();
    logic [10:0] lines [$];
    int length;

    for (int i = 0; i < 4; i++) lines.push_back(line_of(2, 60 + i));
    init_lines(lines);
    drain();
    traffic_stop = 1'b0;
    traffic_running = 1'b1;
    fork
      deep_queue_traffic(lines);
    join_none
    cycles(150);
    u_check.expect_bist();
    background_access(1'b1, REG_BIST_CTRL, 32'h1);
    wait_background();
    if (background_resp != AHB_OKAY) failure($sformatf("BIST_CTRL write beside traffic: response %0d", background_resp));
    stop_traffic();
    $display("BIST started at edge %0d with %0d loads waiting for replay, %0d granted loads in the pipeline, %0d queued writes, %0d DMA reads open",
             u_check.u_queues.bist_begin, u_check.u_queues.bist_replays, u_check.u_queues.bist_loads,
             u_check.u_queues.bist_writes, u_check.u_queues.bist_reads);
    if (u_check.u_queues.bist_replays < 2 || u_check.u_queues.bist_writes < 2 || u_check.u_queues.bist_reads == 0)
      failure("BIST started with fewer than two replays or queued writes, or no DMA read open");
    await_bist(length);
    check_bist_results('{default: -1}, '{default: 0});
    drain();
    check_counters();
    init_lines(work_lines);
    drain();
  endtask

  function automatic void plant_fault(input int bank, input int macro, input int line, input int bit_index,
                                      input int value, input int aggressor);
    int i = fakeram_faults::count;
    fakeram_faults::bank[i] = bank;
    fakeram_faults::macro[i] = macro;
    fakeram_faults::line[i] = line;
    fakeram_faults::bit_index[i] = bit_index;
    fakeram_faults::value[i] = value;
    fakeram_faults::aggressor[i] = aggressor;
    fakeram_faults::count = i + 1;
  endfunction

  // Four more runs with faults in every bank. Each bank has two stuck bits on one line in two macros, and the
  // lower macro is reported, which in bank 0 (beside the fault of +sram_fault) is macro 0 to 3 in turn. In the
  // first run bank 3 has instead a coupling fault that only the last element finds, at the last line.
  task automatic bist_fault_runs(input int bank0_line);
    for (int run = 0; run < 4; run++) begin
      int fail_macro [8];
      int fail_line [8];
      int length;
      fakeram_faults::count = 0;
      for (int bank = 0; bank < 8; bank++) begin
        int macro = (bank + run) % 5;
        int line = bank == 0 ? bank0_line : 16 * bank + 5 * run + 2;
        int value = bank == 0 ? 1 : (bank + run) % 2;
        if (run == 0 && bank == 3) begin
          plant_fault(bank, macro, 255, 21, 1, 254);
          line = 255;
        end else begin
          plant_fault(bank, macro, line, (11 * bank + 3 * run) % 32, value, -1);
          if (macro < 4) plant_fault(bank, macro + 1 + (bank % (4 - macro)), line, (5 * bank + run) % 32, value, -1);
        end
        fail_macro[bank] = macro;
        fail_line[bank] = line;
      end
      u_check.expect_bist();
      u_ahb.expect_write(REG_BIST_CTRL, 32'h1);
      await_bist(length);
      if (length > 2560 + 150)
        failure($sformatf("issue_hold high for %0d cycles from the BIST start, March C- takes 2,560 cycles and the pipeline",
                          length));
      check_bist_results(fail_macro, fail_line);
    end
    fakeram_faults::count = 0;
  endtask

  // fail_macro of -1 for a bank that passes
  task automatic check_bist_results(input int fail_macro [8], input int fail_line [8]);
    logic [31:0] expected_status = {16'h0, 8'h0, 5'h0, 1'b0, 1'b0, 1'b1};
    for (int b = 0; b < 8; b++) begin
      logic [31:0] expected = '0;
      if (fail_macro[b] >= 0) begin
        expected_status[2] = 1'b1;
        expected_status[8 + b] = 1'b1;
        expected = {8'h0, 8'(fail_line[b]), 5'h0, 3'(fail_macro[b]), 7'h0, 1'b1};
      end
      u_ahb.expect_read(REG_BIST_RESULT0 + 12'(4 * b), expected, RESULT_MASK);
    end
    u_ahb.expect_read(REG_BIST_STATUS, expected_status, STATUS_MASK);
  endtask

  // traffic beside an AHB sequence
  bit traffic_running = 1'b0;

  task automatic start_traffic(input traffic_t cfg);
    traffic_stop = 1'b0;
    traffic_running = 1'b1;
    fork
      begin
        traffic(cfg, 1 << 30);
        traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) @(posedge clk);
    traffic_stop = 1'b0;
  endtask

  // one AHB transfer beside the main sequence
  int          background_resp = 0;
  logic [31:0] background_data = '0;

  task automatic background_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    background_resp = -1;
    fork
      begin
        int resp;
        logic [31:0] rdata = '0;
        if (write) u_ahb.write(addr, data, resp);
        else u_ahb.read(addr, rdata, resp);
        background_data = rdata;
        background_resp = resp;
      end
    join_none
  endtask

  task automatic wait_background();
    for (int i = 0; i < 400 && background_resp < 0; i++) @(posedge hclk);
    if (background_resp < 0) failure("AHB transfer beside the main sequence never ended");
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
  endtask

  task automatic check_reset_values();
    u_ahb.expect_read(REG_BIST_STATUS, 32'h0, 32'h0000_FF06);
    for (int b = 0; b < 8; b++) u_ahb.expect_read(REG_BIST_RESULT0 + 12'(4 * b), 32'h0, RESULT_MASK);
    u_ahb.expect_read(REG_ECC_LAST, 32'h0, LAST_MASK);
  endtask

  task automatic test_core_reset();
    logic [10:0] archive [$];
    logic [10:0] marked = line_of(4, 230);
    int capture;

    // lines written and drained before the traffic keep their contents through the resets
    set_work_lines(3, 120);
    for (int b = 0; b < 8; b++) archive.push_back(line_of(b, 200 + b));
    init_lines(archive);
    init_lines(work_lines);
    arm(inject(1, 9, -1));
    dma_write(marked, rand_line());
    drain();
    u_check.plant(marked, 1, 1);
    issue_packet(load_op(marked, 1), NO_OP, NO_OP, capture);
    drain();
    u_ahb.expect_read(REG_ECC_CORR, 32'h1, '1);
    u_ahb.expect_read(REG_ECC_LAST, last_of(1'b0, 1, marked), LAST_MASK);

    reset_in_traffic(archive, 1'b0, period_ns * 0.6, 1'b1, 0.0);
    reset_in_traffic(archive, 1'b0, period_ns * 0.1, 1'b0, 0.0);
    reset_in_traffic(archive, 1'b0, period_ns * 0.85, 1'b0, 0.0);
    reset_in_traffic(archive, 1'b1, HCLK_NS - EDGE_MARGIN_NS, 1'b0, 0.0);

    // pulses that rise again before the next clk edge
    reset_in_traffic(archive, 1'b0, 0.112, 1'b0, period_ns - 0.112 - 0.191);
    reset_in_traffic(archive, 1'b0, period_ns * 0.45, 1'b0, 0.020);
    reset_in_traffic(archive, 1'b0, EDGE_MARGIN_NS, 1'b0, period_ns - EDGE_MARGIN_NS - 0.110);
    reset_behind_partial(1'b0);
    reset_behind_partial(1'b1);
  endtask

  // A partial store is the bank's edge-1 command, a slot store written at once or a queued store as it drains,
  // and rst_n falls just before the next edge. Its line must then hold the old bytes or the store merged into
  // them, with no uncorrectable word.
  task automatic reset_behind_partial(input bit queued);
    logic [10:0] line = line_of(0, 250);
    logic [10:0] other = line_of(0, 251);
    logic [255:0] old_data = rand_line();
    logic [255:0] new_data = rand_line();
    logic [31:0] be = 32'h0000_0001;
    logic [255:0] merged = (old_data & ~u_check.byte_mask(be)) | (new_data & u_check.byte_mask(be));
    int capture;
    int command_edge;

    dma_write(line, old_data);
    dma_write(other, rand_line());
    drain();
    if (queued) begin
      // the slot load takes the bank and the store drains in the next cycle
      issue_packet(load_op(other, 1), store_op(line, be, new_data), NO_OP, capture);
      command_edge = capture + 2;
    end else begin
      issue_packet(store_op(line, be, new_data), NO_OP, NO_OP, capture);
      command_edge = capture + 1;
    end
    repeat (command_edge - capture) @(posedge clk);
    #(period_ns - EDGE_MARGIN_NS);
    rst_n = 1'b0;
    cycles(10);
    release_core_reset();

    watch(2);
    issue_packet(load_op(line, 2), NO_OP, NO_OP, capture);
    drain();
    if (watch_edge < 0)
      failure("load after a reset behind a partial store did not return");
    else if ((watch_data !== old_data && watch_data !== merged) || watch_ecc !== 1'b0)
      failure($sformatf("%s partial store cut by a reset just before the edge after its command: line reads %h with ecc %b, expected the old line %h or the merged line %h",
                        queued ? "queued" : "slot", watch_data, watch_ecc, old_data, merged));
    else if (watch_data === merged)
      $display("%s partial store cut by a reset: the line holds the merged line", queued ? "queued" : "slot");
    else
      $display("%s partial store cut by a reset: the line holds the old line", queued ? "queued" : "slot");
    watch_tag = -1;
    check_counters();
  endtask

  // rst_n falls at a time after a clk or hclk edge, with traffic and queues busy, and is held for ten cycles
  // or, with pulse_ns above zero, rises again after that time
  task automatic reset_in_traffic(input logic [10:0] archive [$], input bit hclk_aligned, input real fall_ns,
                                  input bit ahb_checks, input real pulse_ns);
    traffic_t cfg = mixed_traffic();
    logic [31:0] data;
    int resp;
    int capture;

    cfg.store_percent = 55;
    cfg.same_bank_percent = 50;
    start_traffic(cfg);
    cycles(300 + pick(200));
    if (ahb_checks) begin
      background_access(1'b0, REG_ID, 32'h0);
      repeat (2) @(posedge hclk);
    end
    if (hclk_aligned) @(posedge hclk);
    else @(posedge clk);

    // The generator is told to stop before a pulse, so that it leaves the ports at its next drive point, a
    // quarter period after this edge, and cannot overwrite the packet presented after the rise.
    if (pulse_ns > 0.0) begin
      traffic_stop = 1'b1;
      #(fall_ns);
      rst_n = 1'b0;
      #(pulse_ns);
      rst_n = 1'b1;
      wait (!traffic_running);
      traffic_stop = 1'b0;
    end else begin
      #(fall_ns);
      rst_n = 1'b0;
      stop_traffic();
      if (ahb_checks) begin
        wait_background();
        if (background_resp == AHB_OKAY && background_data != ID_VALUE)
          failure($sformatf("AHB read in flight at the core reset returned 0x%08h with OKAY", background_data));
        if (background_resp != AHB_OKAY && background_resp != AHB_ERROR)
          failure("AHB read in flight at the core reset was not answered");
        u_ahb.read(REG_ID, data, resp);
        if (resp != AHB_ERROR) failure($sformatf("AHB read during the core reset: response %0d, expected ERROR", resp));
        u_ahb.write(REG_ECC_INJECT, 32'h0000_0001, resp);
        if (resp != AHB_ERROR) failure($sformatf("AHB write during the core reset: response %0d, expected ERROR", resp));
      end
      cycles(10);
      @(posedge clk);
      #(period_ns / 2.0);
      rst_n = 1'b1;
      if (ahb_checks) begin
        fork
          begin
            repeat (2) @(posedge hclk);
            background_access(1'b0, REG_ID, 32'h0);
          end
        join_none
      end
    end

    // first packet and DMA transfers presented from the release on
    drive_slot(0, load_op(archive[1], 1));
    drive_slot(1, store_op(bank_lines[3][0], ALL_BYTES, rand_line()));
    drive_slot(2, load_op(archive[5], 2));
    dma_wr_valid = 1'b1;
    dma_wr_addr = bank_lines[6][0];
    dma_wr_data = rand_line();
    dma_rd_valid = 1'b1;
    dma_rd_addr = archive[7];
    while (slot_valid != '0 || dma_wr_valid || dma_rd_valid) begin
      next_cycle();
      if (!pre_hold) slot_valid = '0;
      if (pre_wr_ready) dma_wr_valid = 1'b0;
      if (pre_rd_ready) dma_rd_valid = 1'b0;
    end
    if (u_check.first_slot_accept != u_check.release_edge + 2 || u_check.first_wr_accept != u_check.release_edge + 2 ||
        u_check.first_rd_accept != u_check.release_edge + 2)
      failure($sformatf("after rst_n rose before edge %0d the packet was accepted at edge %0d, the DMA write at %0d and the DMA read at %0d",
                        u_check.release_edge, u_check.first_slot_accept, u_check.first_wr_accept,
                        u_check.first_rd_accept));
    if (pulse_ns > 0.0)
      $display("rst_n low for %0.3f ns from %0.3f ns after edge %0d: packet, DMA write and DMA read accepted at edges %0d, %0d and %0d, with E1 at %0d",
               pulse_ns, fall_ns, u_check.reset_fall_edge, u_check.first_slot_accept, u_check.first_wr_accept,
               u_check.first_rd_accept, u_check.release_edge);
    for (int b = 0; b < 8; b++) issue_packet(load_op(archive[b], 10 + b), NO_OP, NO_OP, capture);
    drain();
    if (ahb_checks) begin
      wait_background();
      if (background_resp != AHB_OKAY || background_data != ID_VALUE)
        failure($sformatf("first AHB read after the core reset: 0x%08h, response %0d", background_data,
                          background_resp));
    end
    check_counters();
    u_ahb.expect_read(REG_QUEUED, 32'h0, '1);
    check_reset_values();

    // traffic after the reset, on lines written again
    init_lines(work_lines);
    traffic(cfg, 1500);
    drain();
    check_counters();
  endtask

  task automatic test_fabric_reset();
    traffic_t cfg = mixed_traffic();
    logic [31:0] old_value = 32'h0001_2A45;
    logic [31:0] new_value = 32'h0002_5C3B;
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int resps [16];
    int write_resp;

    for (int i = 0; i < 16; i++) wdata[i] = '0;
    set_work_lines(3, 140);
    init_lines(work_lines);
    drain();
    clear_counters();
    u_ahb.expect_write(REG_ECC_INJECT, old_value);
    start_traffic(cfg);
    cycles(100);

    // write caught in its data phase
    background_access(1'b1, REG_ECC_INJECT, new_value);
    repeat (2) @(posedge hclk);
    u_ahb.reset_assert();
    wait_background();
    write_resp = background_resp;
    repeat (5) @(posedge hclk);

    // the first address phase is in the cycle in which hresetn rises
    u_ahb.reset_release();
    u_ahb.burst(1'b0, REG_ECC_INJECT, 1, 3'd2, 3'd0, wdata, 1'b1, rdata, resps);
    if (resps[0] != AHB_OKAY)
      failure($sformatf("first AHB read after the fabric reset: response %0d", resps[0]));
    else if ((rdata[0] & INJECT_MASK) != old_value && (rdata[0] & INJECT_MASK) != new_value)
      failure($sformatf("ECC_INJECT reads 0x%08h after a write of 0x%08h was caught by the fabric reset, expected 0x%08h or 0x%08h",
                        rdata[0], new_value, old_value, new_value));
    else if (write_resp == AHB_OKAY && (rdata[0] & INJECT_MASK) != new_value)
      failure("write completed with OKAY before the fabric reset but ECC_INJECT kept its old value");
    $display("write caught by the fabric reset: response %0d, ECC_INJECT then read 0x%08h", write_resp, rdata[0]);

    // read caught in its data phase
    background_access(1'b0, REG_ID, 32'h0);
    repeat (2) @(posedge hclk);
    u_ahb.reset_assert();
    wait_background();
    repeat (3) @(posedge hclk);
    u_ahb.reset_release();
    u_ahb.burst(1'b0, REG_ID, 1, 3'd2, 3'd0, wdata, 1'b1, rdata, resps);
    if (resps[0] != AHB_OKAY || rdata[0] != ID_VALUE)
      failure($sformatf("first AHB read after the fabric reset: 0x%08h, response %0d", rdata[0], resps[0]));
    u_ahb.expect_write(REG_ECC_INJECT, 32'h0);

    // hresetn falling mid-cycle in a data phase, just before the hclk edge that takes an address phase, and
    // just before a clk edge in a data phase
    fabric_reset_at(2, 1'b1, HCLK_NS / 2.0);
    fabric_reset_at(0, 1'b1, HCLK_NS - EDGE_MARGIN_NS);
    fabric_reset_at(2, 1'b0, period_ns - EDGE_MARGIN_NS);

    // With test_mode high the slave takes hresetn straight from the pin, as scan test needs.
    test_mode = 1'b1;
    fabric_reset_at(2, 1'b1, HCLK_NS / 2.0);
    repeat (4) @(posedge hclk);
    test_mode = 1'b0;

    // the core kept running and counting through the fabric resets
    cycles(1500);
    stop_traffic();
    drain();
    check_counters();
  endtask

  // hresetn falls at a time after a clk or hclk edge, that edge coming after the given number of hclk edges
  // from the read's request; with none, the read's address phase is the one that the reset meets
  task automatic fabric_reset_at(input int edges, input bit hclk_aligned, input real fall_ns);
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int resps [16];

    for (int i = 0; i < 16; i++) wdata[i] = '0;
    background_access(1'b0, REG_ID, 32'h0);
    repeat (edges) @(posedge hclk);
    if (hclk_aligned) @(posedge hclk);
    else @(posedge clk);
    #(fall_ns);
    u_ahb.reset_now();
    wait_background();
    repeat (3) @(posedge hclk);
    u_ahb.reset_release();
    u_ahb.burst(1'b0, REG_ID, 1, 3'd2, 3'd0, wdata, 1'b1, rdata, resps);
    if (resps[0] != AHB_OKAY || rdata[0] != ID_VALUE)
      failure($sformatf("first AHB read after hresetn fell %0.3f ns after a%s edge: 0x%08h, response %0d", fall_ns,
                        hclk_aligned ? "n hclk" : " clk", rdata[0], resps[0]));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] data;
    int resp;
    u_ahb.sized(write, addr, size, 32'hFFFF_FFFF, data, resp);
    if (resp != AHB_ERROR)
      failure($sformatf("AHB %s of 0x%03h with size %0d: response %0d, expected ERROR", write ? "write" : "read", addr,
                        size, resp));
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$] = '{12'h00C, 12'h030, 12'h03C, 12'h050, 12'h05C, 12'h06C, 12'h070, 12'h0FC, 12'h400,
                                  12'hFFC};
    logic [11:0] counters [$] = '{REG_ECC_CORR, REG_ECC_UNCORR, REG_ECC_LAST, REG_LOST_LOADS, REG_QUEUED,
                                  REG_HOLD_CYCLES};
    logic [31:0] patterns [$] = '{32'h0003_FFFF, 32'h0001_55AA, 32'h0002_AA55, 32'hFFFF_FFFF, 32'h0000_0000};
    logic [2:0]  sizes [3] = '{3'd0, 3'd1, 3'd3};
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int resps [16];
    logic [31:0] status;
    int resp;
    int capture;
    int accepted;
    slot_op_t burst [3];

    // values after reset
    u_ahb.expect_read(REG_ID, ID_VALUE, '1);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'h1);
    check_reset_values();
    foreach (counters[i]) u_ahb.expect_read(counters[i], 32'h0, '1);

    // ID is read-only, ECC_INJECT reads back its fields
    u_ahb.write(REG_ID, 32'hFFFF_FFFF, resp);
    u_ahb.expect_read(REG_ID, ID_VALUE, '1);
    foreach (patterns[i]) begin
      u_ahb.expect_write(REG_ECC_INJECT, patterns[i]);
      u_ahb.expect_read(REG_ECC_INJECT, patterns[i], INJECT_MASK);
    end

    // unmapped addresses read 0 and ignore writes
    u_ahb.expect_write(REG_ECC_INJECT, 32'h0001_0203);
    foreach (unmapped[i]) begin
      u_ahb.expect_read(unmapped[i], 32'h0, '1);
      u_ahb.expect_write(unmapped[i], 32'hFFFF_FFFF);
    end
    u_ahb.expect_read(REG_ID, ID_VALUE, '1);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'h1);
    u_ahb.expect_read(REG_ECC_INJECT, 32'h0001_0203, INJECT_MASK);
    foreach (counters[i]) u_ahb.expect_read(counters[i], 32'h0, '1);

    // sizes other than a word get ERROR and change nothing
    foreach (sizes[i]) begin
      logic [2:0] size = sizes[i];
      expect_error(1'b0, REG_ID, size);
      expect_error(1'b1, REG_ECC_INJECT, size);
      expect_error(1'b0, REG_ECC_INJECT, size);
      expect_error(1'b1, REG_BIST_CTRL, size);
      expect_error(1'b0, 12'h00C, size);
      expect_error(1'b1, 12'h030, size);
    end
    expect_error(1'b0, 12'h001, 3'd0);
    expect_error(1'b1, 12'h04E, 3'd1);
    u_ahb.expect_read(REG_ECC_INJECT, 32'h0001_0203, INJECT_MASK);
    u_ahb.expect_read(REG_BIST_CTRL, 32'h0, 32'h1);
    if (issue_hold) failure("issue_hold high after a refused write to BIST_CTRL");
    u_ahb.expect_write(REG_ECC_INJECT, 32'h0);

    // counters from traffic whose outcome the ordering rules fix
    set_work_lines(2, 60);
    init_lines(work_lines);
    drain();
    clear_counters();
    issue_packet(load_op(bank_lines[1][0], 1), load_op(bank_lines[1][1], 2), NO_OP, capture);
    drain();
    issue_packet(store_op(bank_lines[2][0], ALL_BYTES, rand_line()), store_op(bank_lines[2][1], ALL_BYTES, rand_line()),
                 NO_OP, capture);
    drain();
    issue_step(store_op(bank_lines[3][0], ALL_BYTES, rand_line()), NO_OP, NO_OP, 1'b1, bank_lines[3][1], rand_line(),
               1'b0, '0, capture);
    drain();
    issue_packet(load_op(bank_lines[4][0], 3), store_op(bank_lines[4][1], ALL_BYTES, rand_line()), NO_OP, capture);
    drain();
    if (u_check.lost_count != 1) failure($sformatf("%0d loads lost, one expected", u_check.lost_count));
    check_counters();
    u_ahb.expect_read(REG_QUEUED, 32'd3, '1);
    expect_error(1'b1, REG_QUEUED, 3'd0);
    expect_error(1'b1, REG_LOST_LOADS, 3'd1);
    u_ahb.expect_read(REG_QUEUED, 32'd3, '1);
    u_ahb.expect_read(REG_LOST_LOADS, 32'd1, '1);

    // a burst of stores to one bank raises issue_hold
    accepted = 0;
    for (int c = 0; c < 200 && accepted < 10; c++) begin
      if (c == 0 || !pre_hold) begin
        if (c > 0) accepted++;
        for (int s = 0; s < 3; s++) begin
          burst[s] = store_op(bank_lines[5][(c + s) % 2], ALL_BYTES, rand_line());
          drive_slot(s, burst[s]);
        end
      end
      next_cycle();
    end
    drain();
    if (u_check.hold_count == 0) failure("a burst of stores to one bank never raised issue_hold");
    check_counters();

    // any write clears a counter
    foreach (counters[i]) begin
      u_ahb.expect_write(counters[i], 32'hA5A5_A5A5);
      u_ahb.expect_read(counters[i], 32'h0, '1);
    end
    u_check.clear_counts();

    // bursts are taken beat by beat
    for (int i = 0; i < 16; i++) wdata[i] = 32'h0002_0000 + 32'(i);
    u_ahb.burst(1'b0, REG_ID, 4, 3'd2, 3'd3, wdata, 1'b0, rdata, resps);
    u_ahb.read(REG_BIST_STATUS, status, resp);
    if (resps[0] != AHB_OKAY || resps[1] != AHB_OKAY || resps[2] != AHB_OKAY || resps[3] != AHB_OKAY ||
        rdata[0] != ID_VALUE || rdata[1][0] || rdata[2] != status || rdata[3] != 32'h0)
      failure($sformatf("INCR4 read from 0x000: %h %h %h %h, responses %0d %0d %0d %0d", rdata[0], rdata[1], rdata[2],
                        rdata[3], resps[0], resps[1], resps[2], resps[3]));
    u_ahb.burst(1'b1, REG_ECC_INJECT, 8, 3'd2, 3'd5, wdata, 1'b0, rdata, resps);
    foreach (resps[i]) if (i < 8 && resps[i] != AHB_OKAY) failure($sformatf("INCR8 write beat %0d: response %0d", i, resps[i]));
    u_ahb.expect_read(REG_ECC_INJECT, wdata[0], INJECT_MASK);
    u_ahb.expect_read(REG_LOST_LOADS, 32'h0, '1);
    u_ahb.burst(1'b0, REG_ECC_CORR, 12, 3'd2, 3'd1, wdata, 1'b0, rdata, resps);
    for (int i = 0; i < 12; i++) begin
      logic [31:0] expected = i == 3 ? wdata[0] & INJECT_MASK : 32'h0;
      if (resps[i] != AHB_OKAY || (rdata[i] & (i == 3 ? INJECT_MASK : '1)) != expected)
        failure($sformatf("INCR read beat %0d at 0x%03h: 0x%08h response %0d, expected 0x%08h", i, 12'h040 + 12'(4 * i),
                          rdata[i], resps[i], expected));
    end
    u_ahb.expect_write(REG_ECC_INJECT, 32'h0);
    check_counters();
  endtask

  // store bursts to one bank
  localparam int BURST_PACKETS = 8;

  logic [10:0] burst_lines [$];
  int          burst_queued = 0;

  // Packet acceptance under the queue rules with the bank otherwise idle. The bank takes one write a cycle, and
  // a store or DMA write goes to it at once only while its queue is empty. DMA writes are offered until the last
  // packet is accepted.
  function automatic void burst_schedule(input int depth, input bit with_dma, output int accept_edge [BURST_PACKETS],
                                         output int before_hold, output int dma_writes, output int queued);
    int waiting = 0;
    int stores = 3;
    int writes = with_dma ? 1 : 0;
    int accepted = 1;
    for (int p = 0; p < BURST_PACKETS; p++) accept_edge[p] = -1;
    accept_edge[0] = 0;
    before_hold = -1;
    dma_writes = writes;
    queued = 0;
    for (int cycle = 0; cycle < 1000; cycle++) begin
      int total = waiting + stores + writes;
      bit offered = accepted < BURST_PACKETS;
      if (!offered && stores + writes == 0) break;
      if (total > depth && before_hold < 0) before_hold = accepted;
      if (stores + writes > 0) queued += waiting > 0 ? stores + writes : stores + writes - 1;
      waiting = total > 0 ? total - 1 : 0;
      writes = offered && with_dma && total < depth ? 1 : 0;
      dma_writes += writes;
      stores = 0;
      if (offered && total <= depth) begin
        accept_edge[accepted] = cycle + 1;
        accepted++;
        stores = 3;
      end
    end
  endfunction

  function automatic string edge_list(input int edges [BURST_PACKETS]);
    string text = "";
    for (int p = 0; p < BURST_PACKETS; p++) text = {text, $sformatf(" %0d", edges[p])};
    return text;
  endfunction

  // full-line stores to lines first_index and up, three a packet, and DMA writes to the lines after them
  task automatic store_burst(input int bank, input bit with_dma, input int first_index, output int before_hold,
                             output int dma_writes);
    int expect_edge [BURST_PACKETS];
    int expect_before;
    int expect_dma;
    int expect_queued;
    int accept_edge [BURST_PACKETS];
    int accepted = 0;
    int first_edge = 0;
    slot_op_t pkt [3];
    bit live = 1'b0;
    string what = $sformatf("store burst to bank %0d%s", bank, with_dma ? " with DMA writes" : "");

    burst_schedule(wq_depth, with_dma, expect_edge, expect_before, expect_dma, expect_queued);
    burst_queued += expect_queued;
    for (int p = 0; p < BURST_PACKETS; p++) accept_edge[p] = -1;
    before_hold = -1;
    dma_writes = 0;
    if (issue_hold || !dma_wr_ready)
      failure($sformatf("%s: issue_hold %b and dma_wr_ready %b before the first packet", what, issue_hold,
                        dma_wr_ready));

    // one packet a cycle, presented again while held
    for (int cycle = 0; cycle < 500 && accepted < BURST_PACKETS; cycle++) begin
      if (!live) begin
        for (int s = 0; s < 3; s++) begin
          logic [10:0] line = line_of(bank, first_index + 3 * accepted + s);
          pkt[s] = store_op(line, ALL_BYTES, rand_line());
          drive_slot(s, pkt[s]);
          burst_lines.push_back(line);
        end
        live = 1'b1;
      end
      if (with_dma && !dma_wr_valid) begin
        dma_wr_valid = 1'b1;
        dma_wr_addr = line_of(bank, first_index + 3 * BURST_PACKETS + dma_writes);
        dma_wr_data = rand_line();
      end
      next_cycle();

      if (!pre_hold) begin
        if (accepted == 0) first_edge = u_check.edge_index;
        accept_edge[accepted] = u_check.edge_index - first_edge;
        accepted++;
        live = 1'b0;
        slot_valid = '0;
      end
      if (dma_wr_valid && pre_wr_ready) begin
        burst_lines.push_back(dma_wr_addr);
        dma_writes++;
        dma_wr_valid = 1'b0;
      end
      if (issue_hold && before_hold < 0) before_hold = accepted;
    end
    idle_ports();

    $display("%s: %0d packets before the hold, %0d DMA writes, packets accepted at edges%s", what, before_hold,
             dma_writes, edge_list(accept_edge));
    if (accepted < BURST_PACKETS)
      failure($sformatf("%s: only %0d of %0d packets accepted in 500 cycles", what, accepted, BURST_PACKETS));
    if (before_hold != expect_before)
      failure($sformatf("%s: %0d packets accepted before issue_hold rose, %0d expected for WQ_DEPTH %0d", what,
                        before_hold, expect_before, wq_depth));
    if (dma_writes != expect_dma)
      failure($sformatf("%s: %0d DMA writes accepted, %0d expected for WQ_DEPTH %0d", what, dma_writes, expect_dma,
                        wq_depth));
    if (accept_edge != expect_edge)
      failure($sformatf("%s: packets accepted at edges%s, expected%s for WQ_DEPTH %0d", what, edge_list(accept_edge),
                        edge_list(expect_edge), wq_depth));
    drain();
  endtask

  function automatic string range_text(input int values [8]);
    int low = values[0];
    int high = values[0];
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  task automatic test_store_burst();
    int stores_only [8];
    int with_dma [8];
    int dma_writes [8];
    int unused;
    int expect_edge [BURST_PACKETS];
    int expect_stores_only;
    int expect_with_dma;
    int expect_dma;
    int capture;
    int tag = 0;

    burst_lines.delete();
    burst_queued = 0;
    for (int bank = 0; bank < 8; bank++) begin
      store_burst(bank, 1'b0, 0, stores_only[bank], unused);
      store_burst(bank, 1'b1, 128, with_dma[bank], dma_writes[bank]);
    end

    // every line read back once
    foreach (burst_lines[i]) begin
      issue_packet(load_op(burst_lines[i], tag), NO_OP, NO_OP, capture);
      tag = (tag + 1) % 64;
    end
    drain();
    check_counters();
    u_ahb.expect_read(REG_QUEUED, 32'(burst_queued), '1);

    burst_schedule(wq_depth, 1'b0, expect_edge, expect_stores_only, expect_dma, unused);
    burst_schedule(wq_depth, 1'b1, expect_edge, expect_with_dma, expect_dma, unused);
    $display("STORE_BURST: packets before hold %s (expected %0d), with DMA writes %s (expected %0d), DMA writes %s (expected %0d), WQ_DEPTH %0d, banks 0 to 7, %0d lines read back",
             range_text(stores_only), expect_stores_only, range_text(with_dma), expect_with_dma,
             range_text(dma_writes), expect_dma, wq_depth, burst_lines.size());
  endtask

  // Three slot stores and a DMA write queued to one bank in one cycle, behind a store queued in the cycle
  // before, whose drain leaves the bank to no one else. Each round appends five entries to a queue of nine, so
  // nine rounds start the four appends at every queue position. The lines are read back in every round.
  task automatic four_appends(input int bank);
    logic [10:0] lines [6];
    int first, second, capture;
    int tag = 0;

    for (int i = 0; i < 6; i++) lines[i] = line_of(bank, 180 + i);
    init_lines('{lines[0]});
    drain();
    for (int round = 0; round < 9; round++) begin
      issue_packet(load_op(lines[0], tag), store_op(lines[1], ALL_BYTES, rand_line()), NO_OP, first);
      issue_step(store_op(lines[2], ALL_BYTES, rand_line()), store_op(lines[3], ALL_BYTES, rand_line()),
                 store_op(lines[4], ALL_BYTES, rand_line()), 1'b1, lines[5], rand_line(), 1'b0, '0, second);
      if (second != first + 1)
        failure($sformatf("four appends to bank %0d: packets accepted at edges %0d and %0d", bank, first, second));
      cycles(8);
      issue_packet(load_op(lines[1], tag + 1), load_op(lines[2], tag + 2), load_op(lines[3], tag + 3), capture);
      issue_packet(load_op(lines[4], tag + 4), load_op(lines[5], tag + 5), NO_OP, capture);
      cycles(8);
      tag = (tag + 6) % 60;
    end
    drain();
  endtask

  // directed cases from the reference model, in one run
  localparam int CASE_STEPS = 16384;
  logic [511:0] case_stim [CASE_STEPS];

  function automatic slot_op_t case_slot(input logic [127:0] field);
    slot_op_t op = NO_OP;
    op.valid = field[124];
    op.store = field[120];
    op.tag = field[117:112];
    op.addr = field[111:96];
    op.be = field[95:64];
    op.wdata = seed_line(field[63:32]);
    return op;
  endfunction

  task automatic test_cases();
    int steps = 0;
    int capture;
    logic [7:0] last_case = '0;
    int case_count = 0;

    for (int i = 0; i < CASE_STEPS; i++) case_stim[i] = {8'hFF, 504'h0};
    $readmemh("tests/cases/cases_stim.hex", case_stim);
    u_check.load_cases("tests/cases/cases_expect.hex");
    if (case_stim[0][511:504] != 8'h01) begin
      failure("tests/cases/cases_stim.hex is missing or holds no step");
      return;
    end
    if (u_check.case_expect[0][287:284] == 4'hF) begin
      failure("tests/cases/cases_expect.hex is missing");
      return;
    end

    for (int i = 0; i < CASE_STEPS; i++) begin
      logic [511:0] record = case_stim[i];
      if (record[511:504] == 8'h02) break;
      if (record[511:504] != 8'h01) begin
        failure($sformatf("case stimulus record %0d has kind %02h and no end record came before it", i,
                          record[511:504]));
        break;
      end
      if (steps == 0 || record[503:496] != last_case) case_count++;
      last_case = record[503:496];
      idle_ports();
      cycles(int'(record[495:480]));
      issue_step(case_slot(record[127:0]), case_slot(record[255:128]), case_slot(record[383:256]),
                 record[444], record[442:432], seed_line(record[431:400]), record[396], record[394:384], capture);
      steps++;
    end
    drain();
    if (!u_check.cases_complete())
      failure($sformatf("case expectation %0d not met: only %0d loads and DMA reads were accepted", u_check.case_next,
                        u_check.case_next));
    $display("%0d directed cases in %0d steps, %0d expectations met", case_count, steps, u_check.case_next);
    check_counters();
  endtask

  // one initial block a test: the simulator inlines every task into its caller, and a single
  // block that called all tests compiled into one function too large to build in reasonable time
  initial begin
    #0;
    if (test_name == "workload") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "random") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_random();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "partial") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_partial();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "dma") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_dma();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "ecc") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_ecc();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "bist") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_bist(1'b0);
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "bist_fault") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_bist(1'b1);
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "core_reset") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "fabric_reset") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_fabric_reset();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "registers") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_registers();
      // the store bursts share this run, since the bench is held to twelve runs
      clear_counters();
      u_check.clear_counts();
      test_store_burst();
      for (int bank = 0; bank < 8; bank++) four_appends(bank);
      check_counters();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "store_burst") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_store_burst();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (test_name == "cases") begin
      rng = xorshift32(32'h9E37_79B9 ^ 32'(seed));
      power_up();
      test_cases();
      finish_bench();
    end
  end

  initial begin
    #0;
    if (!(test_name inside {"workload", "random", "partial", "dma", "ecc", "bist", "bist_fault", "core_reset", "fabric_reset", "registers", "store_burst", "cases"})) begin
      failure($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

endmodule
