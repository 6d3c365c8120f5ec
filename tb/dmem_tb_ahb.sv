`timescale 1ns/1ps

module dmem_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // inputs change this long after the hclk edge
  localparam real DRIVE_NS = 0.8;
  localparam int WAIT_LIMIT = 200;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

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

  always @(posedge hclk) begin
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

  int transfers = 0;
  int wait_cycles_max = 0;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  function automatic void bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hburst = 3'd0;
    hmastlock = 1'b0;
  endfunction

  // fabric reset, asserted and released just after an hclk edge
  task automatic reset_assert();
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b0;
    bus_idle();
  endtask

  // fabric reset asserted at the caller's time, which need not follow an hclk edge
  task automatic reset_now();
    hresetn = 1'b0;
    bus_idle();
  endtask

  task automatic reset_release();
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
  endtask

  // Every transfer runs in the one process below, which the tasks further down hand their requests to.
  // The simulator inlines a task at each call, so a transfer body called from every test made the bench
  // too large to compile.
  int          requests = 0;
  int          served = 0;
  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  int          request_beats = 1;
  logic [2:0]  request_size = 3'd2;
  logic [2:0]  request_burst = 3'd0;
  logic [31:0] request_wdata [16];
  bit          request_aligned = 1'b0;
  bit          request_check = 1'b0;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;
  logic [31:0] result_rdata [16];
  int          result_resp [16];

  initial begin
    for (int i = 0; i < 16; i++) begin
      request_wdata[i] = '0;
      result_rdata[i] = '0;
      result_resp[i] = AHB_ABORTED;
    end
  end

  // pipelined transfer of one or more beats; with aligned set the caller is already at the drive point
  initial forever begin
    int addr_beat;
    int data_beat;
    int next_beat;
    int waits;
    wait (requests != served);
    for (int i = 0; i < 16; i++) begin
      result_rdata[i] = '0;
      result_resp[i] = AHB_ABORTED;
    end
    if (!request_aligned) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end

    if (hresetn) begin
      hsel = 1'b1;
      haddr = request_addr;
      htrans = NONSEQ;
      hwrite = request_write;
      hsize = request_size;
      hburst = request_burst;
      addr_beat = 0;
      data_beat = -1;
      next_beat = 1;
      waits = 0;

      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          bus_idle();
          break;
        end

        if (!hreadyout) begin
          waits++;
          if (waits > WAIT_LIMIT) begin
            failure($sformatf("ahb transfer to 0x%03h not answered in %0d hclk cycles", request_addr, WAIT_LIMIT));
            bus_idle();
            break;
          end
          continue;
        end

        if (data_beat >= 0) begin
          result_rdata[data_beat] = hrdata;
          result_resp[data_beat] = hresp ? AHB_ERROR : AHB_OKAY;
          transfers++;
          if (waits > wait_cycles_max) wait_cycles_max = waits;
        end
        waits = 0;
        data_beat = addr_beat;
        addr_beat = -1;
        if (data_beat < 0) break;

        #(DRIVE_NS);
        if (request_write) hwdata = request_wdata[data_beat];
        if (next_beat < request_beats) begin
          addr_beat = next_beat;
          haddr = request_addr + 12'(4 * next_beat);
          htrans = SEQ;
          next_beat++;
        end else begin
          bus_idle();
        end
      end
    end

    if (request_check) begin
      if (result_resp[0] != AHB_OKAY)
        failure($sformatf("ahb %s of 0x%03h: response %0d, expected OKAY", request_write ? "write" : "read",
                          request_addr, result_resp[0]));
      else if (!request_write && (result_rdata[0] & request_mask) != (request_expected & request_mask))
        failure($sformatf("ahb read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", request_addr, result_rdata[0],
                          request_expected, request_mask));
    end
    served++;
  end

  task automatic submit(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                        input bit check, input logic [31:0] expected, input logic [31:0] mask);
    request_write = write;
    request_addr = addr;
    request_beats = 1;
    request_size = size;
    request_burst = 3'd0;
    request_wdata[0] = data;
    request_aligned = 1'b0;
    request_check = check;
    request_expected = expected;
    request_mask = mask;
    requests++;
    wait (served == requests);
  endtask

  task automatic burst(input bit write, input logic [11:0] addr, input int beats, input logic [2:0] size,
                       input logic [2:0] burst_code, input logic [31:0] wdata [16], input bit aligned,
                       output logic [31:0] rdata [16], output int resp [16]);
    request_write = write;
    request_addr = addr;
    request_beats = beats;
    request_size = size;
    request_burst = burst_code;
    request_wdata = wdata;
    request_aligned = aligned;
    request_check = 1'b0;
    requests++;
    wait (served == requests);
    rdata = result_rdata;
    resp = result_resp;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    submit(1'b1, addr, 3'd2, data, 1'b0, '0, '0);
    resp = result_resp[0];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    submit(1'b0, addr, 3'd2, '0, 1'b0, '0, '0);
    data = result_rdata[0];
    resp = result_resp[0];
  endtask

  // transfer with a chosen size, for the error responses
  task automatic sized(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                       output logic [31:0] rdata_out, output int resp);
    submit(write, addr, size, data, 1'b0, '0, '0);
    rdata_out = result_rdata[0];
    resp = result_resp[0];
  endtask

  // checked accesses
  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    submit(1'b0, addr, 3'd2, '0, 1'b1, expected, mask);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data);
    submit(1'b1, addr, 3'd2, data, 1'b1, '0, '0);
  endtask

  // protocol monitor, from the first fabric reset on
  logic armed = 1'b0;
  logic in_data = 1'b0;
  logic error_first = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) armed <= 1'b1;
    if (!hresetn || !armed) begin
      in_data <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if (!in_data) begin
        assert (hreadyout && !hresp)
          else failure($sformatf("ahb slave not ready or not OKAY outside a data phase (hreadyout %b hresp %b)", hreadyout, hresp));
      end
      if (error_first) begin
        assert (hresp && hreadyout) else failure("ahb ERROR response not completed in its second cycle");
      end else if (hresp && hreadyout) begin
        failure("ahb ERROR response without its first cycle");
      end
      error_first <= hresp && !hreadyout;
      if (hreadyout) in_data <= hsel && htrans[1];
    end
  end

endmodule
