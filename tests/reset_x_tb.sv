`timescale 1ns/1ps

module reset_x_tb;
  import dmem_pkg::*;

  localparam real CLK_NS = 1.111;
  localparam real HCLK_NS = 3.333;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int DRAIN_CYCLES = 100;
  localparam int LINES_USED = 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  // unknown at power-up and driven low at time 0, so that the synchronizers' first stage sees the
  // falling edge that clears it at once, as the level does in silicon
  logic rst_n;
  logic hresetn = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.4;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // slots
  logic [NUM_SLOTS-1:0]                slot_valid;
  logic [NUM_SLOTS-1:0]                slot_store;
  logic [NUM_SLOTS-1:0][15:0]          slot_addr;
  logic [NUM_SLOTS-1:0][BE_BITS-1:0]   slot_be;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0] slot_wdata;
  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]  slot_tag;

  logic                 issue_hold;
  logic [NUM_TAGS-1:0]  issue_busy;
  logic [NUM_SLOTS-1:0] ret_valid;
  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]  ret_tag;
  logic [NUM_SLOTS-1:0][LINE_BITS-1:0] ret_data;
  logic [NUM_SLOTS-1:0] ret_ecc;

  // dma
  logic                 dma_wr_valid;
  logic [10:0]          dma_wr_addr;
  logic [LINE_BITS-1:0] dma_wr_data;
  logic                 dma_wr_ready;
  logic                 dma_rd_valid;
  logic [10:0]          dma_rd_addr;
  logic                 dma_rd_ready;
  logic                 dma_rsp_valid;
  logic [LINE_BITS-1:0] dma_rsp_data;
  logic                 dma_rsp_ecc;
  logic                 dma_rsp_ready;

  // ahb
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  dmem dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .slot0_valid    (slot_valid[0]),
    .slot0_store    (slot_store[0]),
    .slot0_addr     (slot_addr[0]),
    .slot0_be       (slot_be[0]),
    .slot0_wdata    (slot_wdata[0]),
    .slot0_tag      (slot_tag[0]),
    .slot1_valid    (slot_valid[1]),
    .slot1_store    (slot_store[1]),
    .slot1_addr     (slot_addr[1]),
    .slot1_be       (slot_be[1]),
    .slot1_wdata    (slot_wdata[1]),
    .slot1_tag      (slot_tag[1]),
    .slot2_valid    (slot_valid[2]),
    .slot2_store    (slot_store[2]),
    .slot2_addr     (slot_addr[2]),
    .slot2_be       (slot_be[2]),
    .slot2_wdata    (slot_wdata[2]),
    .slot2_tag      (slot_tag[2]),
    .issue_hold     (issue_hold),
    .issue_busy     (issue_busy),
    .ret0_valid     (ret_valid[0]),
    .ret0_tag       (ret_tag[0]),
    .ret0_data      (ret_data[0]),
    .ret0_ecc       (ret_ecc[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_tag       (ret_tag[1]),
    .ret1_data      (ret_data[1]),
    .ret1_ecc       (ret_ecc[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_tag       (ret_tag[2]),
    .ret2_data      (ret_data[2]),
    .ret2_ecc       (ret_ecc[2]),
    .dma_wr_valid   (dma_wr_valid),
    .dma_wr_addr    (dma_wr_addr),
    .dma_wr_data    (dma_wr_data),
    .dma_wr_ready   (dma_wr_ready),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_addr    (dma_rd_addr),
    .dma_rd_ready   (dma_rd_ready),
    .dma_rsp_valid  (dma_rsp_valid),
    .dma_rsp_data   (dma_rsp_data),
    .dma_rsp_ecc    (dma_rsp_ecc),
    .dma_rsp_ready  (dma_rsp_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // checks of the control outputs
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknown_core = 0;
  int unknown_fabric = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({issue_hold, issue_busy, ret_valid, dma_wr_ready, dma_rd_ready, dma_rsp_valid})) begin
        unknown_core++;
        if (unknown_core <= 5)
          $display("UNKNOWN at %0.3f ns: issue_hold=%b issue_busy=%h ret_valid=%b dma_wr_ready=%b dma_rd_ready=%b dma_rsp_valid=%b",
                   $realtime, issue_hold, issue_busy, ret_valid, dma_wr_ready, dma_rd_ready, dma_rsp_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_cycles++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown_fabric++;
        if (unknown_fabric <= 5)
          $display("UNKNOWN at %0.3f ns: ahb_hreadyout=%b ahb_hresp=%b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // acceptance seen before each edge
  bit hold_seen = 1'b1;
  bit dma_wr_fire = 1'b0;
  bit dma_rd_fire = 1'b0;
  int packets = 0;
  int returns = 0;
  int responses = 0;
  int dma_writes = 0;

  always @(negedge clk) begin
    hold_seen = issue_hold !== 1'b0;
    dma_wr_fire = dma_wr_valid && dma_wr_ready === 1'b1;
    dma_rd_fire = dma_rd_valid && dma_rd_ready === 1'b1;
    if (slot_valid != '0 && !hold_seen) packets++;
    if (dma_wr_fire) dma_writes++;
    for (int port = 0; port < NUM_SLOTS; port++)
      if (ret_valid[port] === 1'b1) returns++;
    if (dma_rsp_valid === 1'b1 && dma_rsp_ready) responses++;
  end

  task automatic idle_slots();
    slot_valid = '0;
    slot_store = '0;
    slot_addr = '0;
    slot_be = '0;
    slot_wdata = '0;
    slot_tag = '0;
  endtask

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) line[32*word +: 32] = $urandom;
    return line;
  endfunction

  // full-line stores to every line used, three a packet
  int fill_line = 0;

  task automatic fill_packet();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_valid[slot] = fill_line + slot < LINES_USED;
      slot_store[slot] = 1'b1;
      slot_addr[slot] = 16'((fill_line + slot) << 5);
      slot_be[slot] = '1;
      slot_wdata[slot] = random_line();
      slot_tag[slot] = '0;
    end
  endtask

  task automatic random_packet();
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_valid[slot] = $urandom_range(9) < 7;
      slot_store[slot] = $urandom_range(9) < 4;
      slot_addr[slot] = 16'($urandom_range(LINES_USED - 1) << 5);
      slot_be[slot] = $urandom_range(1) ? '1 : BE_BITS'($urandom);
      slot_wdata[slot] = random_line();
      slot_tag[slot] = TAG_BITS'($urandom);
      for (int attempt = 0; attempt < 8 && issue_busy[slot_tag[slot]] !== 1'b0; attempt++)
        slot_tag[slot] = TAG_BITS'($urandom);
      if (issue_busy[slot_tag[slot]] !== 1'b0) slot_store[slot] = 1'b1;
    end
  endtask

  bit traffic = 1'b0;

  always @(posedge clk) begin
    #(CLK_NS / 4);
    if (!traffic) begin
      idle_slots();
      dma_wr_valid = 1'b0;
      dma_rd_valid = 1'b0;
      dma_rsp_ready = 1'b1;
    end else begin
      if (!hold_seen || slot_valid == '0) begin
        if (fill_line < LINES_USED) begin
          if (slot_valid != '0) fill_line += NUM_SLOTS;
          if (fill_line < LINES_USED) fill_packet(); else random_packet();
        end else begin
          random_packet();
        end
      end
      if (!dma_wr_valid || dma_wr_fire) begin
        dma_wr_valid = $urandom_range(9) < 3;
        dma_wr_addr = 11'($urandom_range(LINES_USED - 1));
        dma_wr_data = random_line();
      end
      if (!dma_rd_valid || dma_rd_fire) begin
        dma_rd_valid = fill_line >= LINES_USED && $urandom_range(9) < 4;
        dma_rd_addr = 11'($urandom_range(LINES_USED - 1));
      end
      dma_rsp_ready = $urandom_range(9) < 7;
    end
  end

  // ahb master: one transfer at a time
  int ahb_done = 0;
  int ahb_errors = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    @(posedge hclk);
    #0.8;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    #0.8;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    if (ahb_hresp === 1'b1) ahb_errors++;
    ahb_done++;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_sequence();
    ahb_transfer(1'b0, 12'h000, '0);
    ahb_transfer(1'b1, 12'h04C, 32'h0);
    ahb_transfer(1'b0, 12'h040, '0);
    ahb_transfer(1'b0, 12'h060, '0);
    ahb_transfer(1'b1, 12'h064, 32'h0);
    ahb_transfer(1'b0, 12'h068, '0);
    ahb_transfer(1'b0, 12'h008, '0);
    ahb_transfer(1'b0, 12'h100, '0);
    ahb_transfer(1'b0, 12'h000, '0, 3'd0);
  endtask

  // resets, phases and verdict
  initial begin
    rst_n = 1'b0;
    idle_slots();
    ahb_idle();
    dma_wr_valid = 1'b0;
    dma_wr_addr = '0;
    dma_wr_data = '0;
    dma_rd_valid = 1'b0;
    dma_rd_addr = '0;
    dma_rsp_ready = 1'b1;

    repeat (2) @(posedge clk);
    core_checked = 1'b1;

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #0.8 hresetn = 1'b1;
        @(negedge hclk);
        fabric_checked = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    traffic = 1'b1;
    fork
      begin
        repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
        #0.3 rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3 rst_n = 1'b1;
        repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
      end
      begin
        ahb_sequence();
        @(posedge hclk);
        #0.8 hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #0.8 hresetn = 1'b1;
        ahb_sequence();
      end
    join
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("RESET_X: %0d clk cycles and %0d hclk cycles checked, %0d and %0d with an unknown control output",
             core_cycles, fabric_cycles, unknown_core, unknown_fabric);
    $display("RESET_X: traffic of %0d packets, %0d load returns, %0d DMA writes, %0d DMA responses, %0d AHB transfers (%0d ERROR)",
             packets, returns, dma_writes, responses, ahb_done, ahb_errors);
    if (unknown_core != 0 || unknown_fabric != 0)
      $error("RESET_X: FAIL, a control output was unknown after reset");
    else if (core_cycles < IDLE_CYCLES + TRAFFIC_CYCLES || packets == 0 || returns == 0 || responses == 0 || ahb_done < 18)
      $error("RESET_X: FAIL, too little was checked");
    else
      $display("RESET_X: PASS");
    $finish;
  end

endmodule
