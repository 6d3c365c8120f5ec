module dmem_return
  import dmem_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // edge 1, from the arbiter
  input  logic [NUM_BANKS-1:0]                bank_ret_valid,
  input  logic [NUM_BANKS-1:0][1:0]           bank_ret_dest,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]  bank_ret_tag,

  // edge 4, from the banks
  input  logic [NUM_BANKS-1:0]                bank_rd_valid,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_rd_data,
  input  logic [NUM_BANKS-1:0][7:0]           bank_rd_line,
  input  logic [NUM_BANKS-1:0][3:0]           bank_rd_corrected,
  input  logic [NUM_BANKS-1:0][3:0]           bank_rd_uncorrectable,

  // edge 6, return ports
  output logic [NUM_SLOTS-1:0]                ret_valid,
  output logic [NUM_SLOTS-1:0][TAG_BITS-1:0]  ret_tag,
  output logic [NUM_SLOTS-1:0][LINE_BITS-1:0] ret_data,
  output logic [NUM_SLOTS-1:0]                ret_ecc,

  // dma responses
  output logic                                dma_rsp_valid,
  output logic [LINE_BITS-1:0]                dma_rsp_data,
  output logic                                dma_rsp_ecc,
  input  logic                                dma_rsp_ready,
  output logic                                rsp_pop,

  // edge 5, every read
  output logic [NUM_BANKS-1:0]                err_valid,
  output logic [NUM_BANKS-1:0][3:0]           err_corrected,
  output logic [NUM_BANKS-1:0][3:0]           err_uncorrectable,
  output logic [NUM_BANKS-1:0][7:0]           err_line
);

  localparam int PIPE_STAGES = 3;
  localparam int POINTER_BITS = $clog2(RSP_ENTRIES);

  // destination and tag from edge 1 to edge 4
  logic [PIPE_STAGES-1:0][NUM_BANKS-1:0]               pipe_valid;
  logic [PIPE_STAGES-1:0][NUM_BANKS-1:0][1:0]          pipe_dest;
  logic [PIPE_STAGES-1:0][NUM_BANKS-1:0][TAG_BITS-1:0] pipe_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], bank_ret_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_dest <= {pipe_dest[PIPE_STAGES-2:0], bank_ret_dest};
    pipe_tag <= {pipe_tag[PIPE_STAGES-2:0], bank_ret_tag};
  end

  // edge 5: one return register per bank
  logic [NUM_BANKS-1:0]                bank_valid;
  logic [NUM_BANKS-1:0][1:0]           bank_dest;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]  bank_tag;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] bank_data;
  logic [NUM_BANKS-1:0]                bank_ecc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= pipe_valid[PIPE_STAGES-1];
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic                 bank_clk;
    logic [1:0]           dest;
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] data;
    logic                 ecc;

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (pipe_valid[PIPE_STAGES-1][bank]),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      dest <= pipe_dest[PIPE_STAGES-1][bank];
      tag <= pipe_tag[PIPE_STAGES-1][bank];
      data <= bank_rd_data[bank];
      ecc <= |bank_rd_uncorrectable[bank];
    end

    assign bank_dest[bank] = dest;
    assign bank_tag[bank] = tag;
    assign bank_data[bank] = data;
    assign bank_ecc[bank] = ecc;
  end

  // edge 5: error flags of every read, partial stores' reads included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= '0;
    end else begin
      err_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_corrected <= bank_rd_corrected;
    err_uncorrectable <= bank_rd_uncorrectable;
    err_line <= bank_rd_line;
  end

  // crossbar: one merge per bank column, ports chained east and the dma west
  localparam int COLUMNS = NUM_BANKS / 2;

  logic [COLUMNS:0][NUM_SLOTS-1:0]                chain_hit;
  logic [COLUMNS:0][NUM_SLOTS-1:0][TAG_BITS-1:0]  chain_tag;
  logic [COLUMNS:0][NUM_SLOTS-1:0][LINE_BITS-1:0] chain_data;
  logic [COLUMNS:0][NUM_SLOTS-1:0]                chain_ecc;
  logic [COLUMNS:0]                               chain_dma_hit;
  logic [COLUMNS:0][LINE_BITS-1:0]                chain_dma_data;
  logic [COLUMNS:0]                               chain_dma_ecc;

  assign chain_hit[0] = '0;
  assign chain_tag[0] = '0;
  assign chain_data[0] = '0;
  assign chain_ecc[0] = '0;
  assign chain_dma_hit[COLUMNS] = 1'b0;
  assign chain_dma_data[COLUMNS] = '0;
  assign chain_dma_ecc[COLUMNS] = 1'b0;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    dmem_return_merge u_merge (
      .bank_valid    (bank_valid[2*column+1:2*column]),
      .bank_dest     (bank_dest[2*column+1:2*column]),
      .bank_tag      (bank_tag[2*column+1:2*column]),
      .bank_data     (bank_data[2*column+1:2*column]),
      .bank_ecc      (bank_ecc[2*column+1:2*column]),
      .west_hit      (chain_hit[column]),
      .west_tag      (chain_tag[column]),
      .west_data     (chain_data[column]),
      .west_ecc      (chain_ecc[column]),
      .east_hit      (chain_hit[column+1]),
      .east_tag      (chain_tag[column+1]),
      .east_data     (chain_data[column+1]),
      .east_ecc      (chain_ecc[column+1]),
      .east_dma_hit  (chain_dma_hit[column+1]),
      .east_dma_data (chain_dma_data[column+1]),
      .east_dma_ecc  (chain_dma_ecc[column+1]),
      .west_dma_hit  (chain_dma_hit[column]),
      .west_dma_data (chain_dma_data[column]),
      .west_dma_ecc  (chain_dma_ecc[column])
    );
  end

  // edge 6: each port takes the bank whose destination it is
  // the port and buffer registers also clock in reset, when they load zeros,
  // so they leave reset cleared without a reset term
  logic [NUM_SLOTS-1:0] port_load;

  assign port_load = chain_hit[COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= port_load;
    end
  end

  for (genvar port = 0; port < NUM_SLOTS; port++) begin : g_port
    logic                 port_clk;

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (port_load[port] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (port_clk)
    );

    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] data;
    logic                 ecc;

    always_ff @(posedge port_clk) begin
      tag <= chain_tag[COLUMNS][port];
      data <= chain_data[COLUMNS][port];
      ecc <= chain_ecc[COLUMNS][port];
    end

    assign ret_tag[port] = tag;
    assign ret_data[port] = data;
    assign ret_ecc[port] = ecc;
  end

  // edge 6: dma response buffer, entries reserved by the arbiter
  logic                    push;
  logic [LINE_BITS-1:0]    push_data;
  logic                    push_ecc;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign push = chain_dma_hit[0];
  assign push_data = chain_dma_data[0];
  assign push_ecc = chain_dma_ecc[0];
  assign dma_rsp_valid = count != '0;
  assign rsp_pop = dma_rsp_valid & dma_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (rsp_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(rsp_pop);
    end
  end

  logic [RSP_ENTRIES-1:0][LINE_BITS-1:0] entry_data;
  logic [RSP_ENTRIES-1:0]                entry_ecc;

  for (genvar entry = 0; entry < RSP_ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] data;
    logic                 ecc;

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push & (write_pointer == POINTER_BITS'(entry))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      ecc <= push_ecc;
    end

    assign entry_data[entry] = data;
    assign entry_ecc[entry] = ecc;
  end

  assign dma_rsp_data = entry_data[read_pointer];
  assign dma_rsp_ecc = entry_ecc[read_pointer];

  // checks
  // The checks begin at the second edge with rst_n high: rst_n comes from a synchronizer
  // stage without a clear, which holds no value before the first edge after power-up.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && pipe_valid[PIPE_STAGES-1][bank] |-> bank_rd_valid[bank]);
  end

  // at most one bank per destination in a cycle, since the chains merge by or
  for (genvar dest = 0; dest < 4; dest++) begin : g_dest_check
    logic [NUM_BANKS-1:0] dest_hit;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_hit
      assign dest_hit[bank] = bank_valid[bank] & (bank_dest[bank] == 2'(dest));
    end

    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> $onehot0(dest_hit));
  end
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && push |-> (count < (POINTER_BITS + 1)'(RSP_ENTRIES)));

endmodule
