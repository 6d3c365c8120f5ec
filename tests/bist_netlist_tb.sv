`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_NS = 1.111;
  localparam real HCLK_NS = 3.333;
  localparam int RESET_CYCLES = 8;
  localparam int POLL_HCLK_CYCLES = 100;
  localparam int BIST_LIMIT_POLLS = 20;
  localparam int READY_LIMIT = 100;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int MARCH_CYCLES = 2560;
  localparam int PIPELINE_LIMIT = 150;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_RESULT0 = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h444D_0001;
  localparam logic [31:0] STATUS_MASK = 32'h0000_FF07;
  localparam logic [31:0] RESULT_MASK = 32'h00FF_0701;

  // runs: bank -1 is a clean run, macro 0 to 3 a data macro and 4 the check macro
  localparam int RUNS = 10;
  localparam int RUN_BANK [RUNS] = '{-1, 1, 4, 6, 3, 7, 0, 2, 5, -1};
  localparam int RUN_MACRO [RUNS] = '{0, 1, 4, 3, 0, 4, 2, 4, 3, 0};
  localparam int RUN_LINE [RUNS] = '{0, 0, 200, 255, 77, 18, 128, 99, 1, 0};
  localparam int RUN_BIT [RUNS] = '{0, 0, 31, 63, 40, 3, 17, 12, 62, 0};
  localparam bit RUN_VALUE [RUNS] = '{0, 1, 0, 1, 0, 1, 1, 0, 1, 0};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.4;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic         issue_hold;
  logic [63:0]  issue_busy;
  logic [2:0]   ret_valid;
  logic [2:0]   ret_ecc;
  logic [5:0]   ret_tag [3];
  logic [255:0] ret_data [3];
  logic         dma_wr_ready;
  logic         dma_rd_ready;
  logic         dma_rsp_valid;
  logic [255:0] dma_rsp_data;
  logic         dma_rsp_ecc;
  logic [47:0]  scan_out;

  dmem dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .slot0_valid   (1'b0),
    .slot0_store   (1'b0),
    .slot0_addr    (16'd0),
    .slot0_be      (32'd0),
    .slot0_wdata   (256'd0),
    .slot0_tag     (6'd0),
    .slot1_valid   (1'b0),
    .slot1_store   (1'b0),
    .slot1_addr    (16'd0),
    .slot1_be      (32'd0),
    .slot1_wdata   (256'd0),
    .slot1_tag     (6'd0),
    .slot2_valid   (1'b0),
    .slot2_store   (1'b0),
    .slot2_addr    (16'd0),
    .slot2_be      (32'd0),
    .slot2_wdata   (256'd0),
    .slot2_tag     (6'd0),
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
    .dma_wr_valid  (1'b0),
    .dma_wr_addr   (11'd0),
    .dma_wr_data   (256'd0),
    .dma_wr_ready  (dma_wr_ready),
    .dma_rd_valid  (1'b0),
    .dma_rd_addr   (11'd0),
    .dma_rd_ready  (dma_rd_ready),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_ecc   (dma_rsp_ecc),
    .dma_rsp_ready (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (48'd0),
    .scan_out      (scan_out)
  );

  // fault planting
  // the macros are reached by their instance names in the bank netlist, one path per faulted run
  task automatic plant(input int run, input bit on);
    case (run)
      1: begin
        dut.u_bank1.\u_data1.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank1.\u_data1.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank1.\u_data1.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank1.\u_data1.u_ram .fault_on = on;
      end
      2: begin
        dut.u_bank4.\u_check.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank4.\u_check.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank4.\u_check.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank4.\u_check.u_ram .fault_on = on;
      end
      3: begin
        dut.u_bank6.\u_data3.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank6.\u_data3.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank6.\u_data3.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank6.\u_data3.u_ram .fault_on = on;
      end
      4: begin
        dut.u_bank3.\u_data0.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank3.\u_data0.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank3.\u_data0.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank3.\u_data0.u_ram .fault_on = on;
      end
      5: begin
        dut.u_bank7.\u_check.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank7.\u_check.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank7.\u_check.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank7.\u_check.u_ram .fault_on = on;
      end
      6: begin
        dut.u_bank0.\u_data2.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank0.\u_data2.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank0.\u_data2.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank0.\u_data2.u_ram .fault_on = on;
      end
      7: begin
        dut.u_bank2.\u_check.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank2.\u_check.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank2.\u_check.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank2.\u_check.u_ram .fault_on = on;
      end
      8: begin
        dut.u_bank5.\u_data3.u_ram .fault_line = RUN_LINE[run];
        dut.u_bank5.\u_data3.u_ram .fault_bit = RUN_BIT[run];
        dut.u_bank5.\u_data3.u_ram .fault_value = RUN_VALUE[run];
        dut.u_bank5.\u_data3.u_ram .fault_on = on;
      end
      default: ;
    endcase
  endtask

  // ahb master, one transfer at a time
  int ahb_timeouts = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    bit ready = 1'b0;
    @(posedge hclk);
    #0.8;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.8;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : '0;

    // the data phase ends at the first rising edge with hreadyout high, sampled half a cycle before
    for (int wait_cycles = 0; wait_cycles < READY_LIMIT; wait_cycles++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        ready = 1'b1;
        break;
      end
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (!ready) begin
      ahb_timeouts++;
      read_data = 'x;
      $display("AHB time-out: %s of 0x%03h, hreadyout %b after %0d hclk cycles", write ? "write" : "read",
               address, ahb_hreadyout, READY_LIMIT);
    end
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    ahb_transfer(1'b0, address, '0, data, response);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic response);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused, response);
  endtask

  // hold length of a run
  int hold_cycles = 0;

  always @(posedge clk)
    if (issue_hold === 1'b1) hold_cycles++;

  // one march c- run
  int failures = 0;

  function automatic string fault_name(input int run);
    if (RUN_BANK[run] < 0) return "no fault";
    return $sformatf("bank %0d %s line %0d bit %0d stuck at %0d", RUN_BANK[run],
                     RUN_MACRO[run] == 4 ? "check" : $sformatf("data%0d", RUN_MACRO[run]),
                     RUN_LINE[run], RUN_BIT[run], RUN_VALUE[run]);
  endfunction

  task automatic bist_run(input int run);
    logic [31:0] expected [9];
    logic [31:0] read [9];
    logic [31:0] mask;
    logic response;
    logic errors = 1'b0;
    int polls = 0;
    bit mismatch = 1'b0;
    bit unknown = 1'b0;
    bit timed_out = 1'b0;
    bit running_seen = 1'b0;
    string expected_text = "";
    string read_text = "";
    string verdict;

    expected[0] = 32'h1;
    for (int bank = 0; bank < 8; bank++) expected[bank + 1] = '0;
    if (RUN_BANK[run] >= 0) begin
      expected[0][2] = 1'b1;
      expected[0][8 + RUN_BANK[run]] = 1'b1;
      expected[RUN_BANK[run] + 1] = {8'h0, 8'(RUN_LINE[run]), 5'h0, 3'(RUN_MACRO[run]), 7'h0, 1'b1};
    end

    plant(run, 1'b1);
    hold_cycles = 0;
    ahb_write(REG_BIST_CTRL, 32'h1, response);
    errors |= response;

    // status until done, bounded
    do begin
      repeat (POLL_HCLK_CYCLES) @(posedge hclk);
      ahb_read(REG_BIST_STATUS, read[0], response);
      errors |= response;
      if (read[0][1] === 1'b1) running_seen = 1'b1;
      polls++;
    end while (read[0][0] !== 1'b1 && polls < BIST_LIMIT_POLLS && ahb_timeouts == 0);
    timed_out = read[0][0] !== 1'b1;

    for (int bank = 0; bank < 8; bank++) begin
      ahb_read(REG_BIST_RESULT0 + 12'(4 * bank), read[bank + 1], response);
      errors |= response;
    end
    plant(run, 1'b0);

    for (int index = 0; index < 9; index++) begin
      mask = index == 0 ? STATUS_MASK : RESULT_MASK;
      if ($isunknown(read[index])) unknown = 1'b1;
      else if ((read[index] & mask) !== expected[index]) mismatch = 1'b1;
      expected_text = {expected_text, $sformatf(" %08h", expected[index])};
      read_text = {read_text, $sformatf(" %08h", read[index])};
    end

    if (timed_out) verdict = $sformatf("time-out, DONE not set after %0d polls", polls);
    else if (ahb_timeouts != 0 || errors !== 1'b0) verdict = "AHB transfer failed";
    else if (!running_seen) verdict = "RUNNING never read";
    else if (hold_cycles < MARCH_CYCLES || hold_cycles > MARCH_CYCLES + PIPELINE_LIMIT) verdict = "hold length";
    else if (unknown) verdict = "unknown result";
    else if (mismatch) verdict = "mismatch";
    else verdict = "match";
    if (verdict != "match") failures++;
    $display("BIST_RUN %0d, %s: expected%s, read%s (status, results 0 to 7), issue_hold high %0d cycles: %s",
             run, fault_name(run), expected_text, read_text, hold_cycles, verdict);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("BIST_NETLIST: FAIL, time-out after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    logic [31:0] id;
    logic response;

    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #0.8 hresetn = 1'b1;
    repeat (20) @(posedge clk);

    ahb_read(REG_ID, id, response);
    if (id !== ID_VALUE || response !== 1'b0)
      $display("ID read 0x%08h with response %b, expected 0x%08h", id, response, ID_VALUE);

    for (int run = 0; run < RUNS; run++) bist_run(run);

    if (id !== ID_VALUE || response !== 1'b0)
      $error("BIST_NETLIST: FAIL, the ID register read 0x%08h", id);
    else if (failures != 0)
      $error("BIST_NETLIST: FAIL, %0d of %0d runs did not read as expected", failures, RUNS);
    else
      $display("BIST_NETLIST: PASS, %0d runs", RUNS);
    $finish;
  end

endmodule
