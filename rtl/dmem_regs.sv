module dmem_regs
  import dmem_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          fabric_rst_n,

  // crossing from the fabric
  input  logic                          xfer_req,
  input  logic [11:2]                   xfer_addr,
  input  logic                          xfer_write,
  input  logic [31:0]                   xfer_wdata,
  output logic                          xfer_ack,
  output logic [31:0]                   xfer_rdata,

  // bist
  output logic                          bist_start,
  input  logic                          bist_running,
  input  logic                          bist_done,
  input  logic [NUM_BANKS-1:0]          bist_fail,
  input  logic [NUM_BANKS-1:0][7:0]     bist_fail_line,
  input  logic [NUM_BANKS-1:0][2:0]     bist_fail_macro,

  // ecc events and injection
  input  logic [NUM_BANKS-1:0]          err_valid,
  input  logic [NUM_BANKS-1:0][3:0]     err_corrected,
  input  logic [NUM_BANKS-1:0][3:0]     err_uncorrectable,
  input  logic [NUM_BANKS-1:0][7:0]     err_line,
  output logic                          inject_armed,
  output logic [1:0]                    inj_word,
  output logic [6:0]                    inj_bit_a,
  output logic [6:0]                    inj_bit_b,
  input  logic                          inject_used,

  // statistics
  input  logic [1:0]                    ev_lost_loads,
  input  logic [2:0]                    ev_queued,
  input  logic                          issue_hold
);

  localparam logic [31:0] ID_VALUE = 32'h444D_0001;

  localparam logic [11:2] ADDR_ID = 10'h000;
  localparam logic [11:2] ADDR_BIST_CTRL = 10'h001;
  localparam logic [11:2] ADDR_BIST_STATUS = 10'h002;
  localparam logic [11:2] ADDR_BIST_RESULT_FIRST = 10'h004;
  localparam logic [11:2] ADDR_BIST_RESULT_LAST = 10'h00B;
  localparam logic [11:2] ADDR_ECC_CORRECTED = 10'h010;
  localparam logic [11:2] ADDR_ECC_UNCORRECTABLE = 10'h011;
  localparam logic [11:2] ADDR_ECC_LAST = 10'h012;
  localparam logic [11:2] ADDR_ECC_INJECT = 10'h013;
  localparam logic [11:2] ADDR_LOST_LOADS = 10'h018;
  localparam logic [11:2] ADDR_QUEUED_STORES = 10'h019;
  localparam logic [11:2] ADDR_HOLD_CYCLES = 10'h01A;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  function automatic logic [1:0] lowest_word(input logic [3:0] flags);
    casez (flags)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // core side of the handshake
  // after a reset of either side a request is taken only once the request line
  // has been seen low, so a request left over from before is never done twice
  logic req;
  logic armed;
  logic link_rst_n;
  logic commit;
  logic write;

  assign link_rst_n = rst_n & fabric_rst_n;

  dmem_sync u_req_sync (
    .clk   (clk),
    .rst_n (fabric_rst_n),
    .d     (xfer_req),
    .q     (req)
  );

  assign commit = armed & req & ~xfer_ack;
  assign write = commit & xfer_write;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      armed <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      armed <= armed | ~req;
      xfer_ack <= commit | (xfer_ack & req);
    end
  end

  // write strobes
  logic write_bist_ctrl;
  logic clear_corrected;
  logic clear_uncorrectable;
  logic clear_last;
  logic write_inject;
  logic clear_lost;
  logic clear_queued;
  logic clear_hold;
  logic unused_wdata;

  assign write_bist_ctrl = write & (xfer_addr == ADDR_BIST_CTRL);
  assign clear_corrected = write & (xfer_addr == ADDR_ECC_CORRECTED);
  assign clear_uncorrectable = write & (xfer_addr == ADDR_ECC_UNCORRECTABLE);
  assign clear_last = write & (xfer_addr == ADDR_ECC_LAST);
  assign write_inject = write & (xfer_addr == ADDR_ECC_INJECT);
  assign clear_lost = write & (xfer_addr == ADDR_LOST_LOADS);
  assign clear_queued = write & (xfer_addr == ADDR_QUEUED_STORES);
  assign clear_hold = write & (xfer_addr == ADDR_HOLD_CYCLES);

  assign bist_start = write_bist_ctrl & xfer_wdata[0];
  assign unused_wdata = ^xfer_wdata[30:18];

  // ecc events of this cycle
  logic [NUM_BANKS-1:0] read_corrected;
  logic [NUM_BANKS-1:0] read_uncorrectable;
  logic [3:0]           corrected_count;
  logic [3:0]           uncorrectable_count;

  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_corrected[bank] = err_valid[bank] & (|err_corrected[bank]);
      read_uncorrectable[bank] = err_valid[bank] & (|err_uncorrectable[bank]);
      corrected_count = corrected_count + 4'(read_corrected[bank]);
      uncorrectable_count = uncorrectable_count + 4'(read_uncorrectable[bank]);
    end
  end

  // last error, lowest bank first
  logic       event_valid;
  logic       event_uncorrectable;
  logic [1:0] event_word;
  logic [2:0] event_bank;
  logic [7:0] event_line;

  always_comb begin
    event_valid = 1'b0;
    event_uncorrectable = 1'b0;
    event_word = '0;
    event_bank = '0;
    event_line = '0;
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
      if (read_corrected[bank] | read_uncorrectable[bank]) begin
        event_valid = 1'b1;
        event_uncorrectable = read_uncorrectable[bank];
        event_word = read_uncorrectable[bank] ? lowest_word(err_uncorrectable[bank]) : lowest_word(err_corrected[bank]);
        event_bank = 3'(bank);
        event_line = err_line[bank];
      end
    end
  end

  // counters and log
  // a write clears, and the events of the same cycle are counted after the clear
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] lost_loads;
  logic [31:0] queued_stores;
  logic [31:0] hold_cycles;
  logic        last_valid;
  logic        last_uncorrectable;
  logic [1:0]  last_word;
  logic [2:0]  last_bank;
  logic [7:0]  last_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      lost_loads <= '0;
      queued_stores <= '0;
      hold_cycles <= '0;
    end else begin
      ecc_corrected <= saturating_add(clear_corrected ? '0 : ecc_corrected, corrected_count);
      ecc_uncorrectable <= saturating_add(clear_uncorrectable ? '0 : ecc_uncorrectable, uncorrectable_count);
      lost_loads <= saturating_add(clear_lost ? '0 : lost_loads, 4'(ev_lost_loads));
      queued_stores <= saturating_add(clear_queued ? '0 : queued_stores, 4'(ev_queued));
      hold_cycles <= saturating_add(clear_hold ? '0 : hold_cycles, 4'(issue_hold));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_word <= '0;
      last_bank <= '0;
      last_line <= '0;
    end else if (event_valid) begin
      last_valid <= 1'b1;
      last_uncorrectable <= event_uncorrectable;
      last_word <= event_word;
      last_bank <= event_bank;
      last_line <= event_line;
    end else if (clear_last) begin
      last_valid <= 1'b0;
      last_uncorrectable <= 1'b0;
      last_word <= '0;
      last_bank <= '0;
      last_line <= '0;
    end
  end

  // ecc injection
  logic [6:0] inject_bit_a;
  logic       inject_enable_a;
  logic [6:0] inject_bit_b;
  logic       inject_enable_b;
  logic [1:0] inject_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bit_a <= '0;
      inject_enable_a <= 1'b0;
      inject_bit_b <= '0;
      inject_enable_b <= 1'b0;
      inject_word <= '0;
      inject_armed <= 1'b0;
    end else if (write_inject) begin
      inject_bit_a <= xfer_wdata[6:0];
      inject_enable_a <= xfer_wdata[7];
      inject_bit_b <= xfer_wdata[14:8];
      inject_enable_b <= xfer_wdata[15];
      inject_word <= xfer_wdata[17:16];
      inject_armed <= xfer_wdata[31];
    end else if (inject_used) begin
      inject_armed <= 1'b0;
    end
  end

  // a disabled flip gets bit number 127, which the bank ignores
  assign inj_word = inject_word;
  assign inj_bit_a = inject_bit_a | {7{~inject_enable_a}};
  assign inj_bit_b = inject_bit_b | {7{~inject_enable_b}};

  // read data
  logic [2:0]  result_bank;
  logic [31:0] read_data;

  assign result_bank = xfer_addr[4:2] - 3'd4;

  always_comb begin
    read_data = '0;
    if ((xfer_addr >= ADDR_BIST_RESULT_FIRST) && (xfer_addr <= ADDR_BIST_RESULT_LAST)) begin
      read_data[0] = bist_fail[result_bank];
      read_data[10:8] = bist_fail_macro[result_bank];
      read_data[23:16] = bist_fail_line[result_bank];
    end else begin
      case (xfer_addr)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_BIST_CTRL: read_data[0] = bist_running;
        ADDR_BIST_STATUS: read_data = {16'd0, bist_fail, 5'd0, |bist_fail, bist_running, bist_done};
        ADDR_ECC_CORRECTED: read_data = ecc_corrected;
        ADDR_ECC_UNCORRECTABLE: read_data = ecc_uncorrectable;
        ADDR_ECC_LAST: read_data = {16'd0, last_line, 1'b0, last_bank, last_word, last_uncorrectable, last_valid};
        ADDR_ECC_INJECT: read_data = {inject_armed, 13'd0, inject_word, inject_enable_b, inject_bit_b, inject_enable_a, inject_bit_a};
        ADDR_LOST_LOADS: read_data = lost_loads;
        ADDR_QUEUED_STORES: read_data = queued_stores;
        ADDR_HOLD_CYCLES: read_data = hold_cycles;
        default: read_data = '0;
      endcase
    end
  end

  // holding register, no reset
  always_ff @(posedge clk) begin
    if (commit & ~xfer_write) begin
      xfer_rdata <= read_data;
    end
  end

endmodule
