module dmem_bank_queue
  import dmem_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [3:0]                           enq_valid,
  input  logic [4*WQ_INDEX_BITS-1:0]           enq_index,
  input  logic [NUM_SLOTS*LINE_BITS-1:0]       st_data,
  input  logic [NUM_SLOTS*BE_BITS-1:0]         st_be,
  input  logic [LINE_BITS-1:0]                 dma_data,
  input  logic [WQ_INDEX_BITS-1:0]             read_index,
  output logic [LINE_BITS-1:0]                 read_data,
  output logic [BE_BITS-1:0]                   read_be
);

  logic [3:0][LINE_BITS-1:0]          source_data;
  logic [3:0][BE_BITS-1:0]            source_be;
  logic [WQ_ENTRIES-1:0][LINE_BITS-1:0] entry_data_out;
  logic [WQ_ENTRIES-1:0][BE_BITS-1:0]   entry_be_out;

  // sources in enq_valid order: slots 0 to 2, then the dma write
  assign source_data = {dma_data, st_data};
  assign source_be = {{BE_BITS{1'b1}}, st_be};

  for (genvar entry = 0; entry < WQ_ENTRIES; entry++) begin : g_entry
    logic [3:0]           hit;
    logic                 load;
    logic                 entry_clk;
    logic [LINE_BITS-1:0] next_data;
    logic [BE_BITS-1:0]   next_be;
    logic [LINE_BITS-1:0] data;
    logic [BE_BITS-1:0]   be;

    for (genvar source = 0; source < 4; source++) begin : g_hit
      assign hit[source] = enq_valid[source] & (enq_index[WQ_INDEX_BITS*source +: WQ_INDEX_BITS] == WQ_INDEX_BITS'(entry));
    end

    assign load = |hit;

    // the arbiter gives each appended source its own entry
    always_comb begin
      next_data = '0;
      next_be = '0;
      for (int source = 0; source < 4; source++) begin
        next_data = next_data | ({LINE_BITS{hit[source]}} & source_data[source]);
        next_be = next_be | ({BE_BITS{hit[source]}} & source_be[source]);
      end
    end

    dmem_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= next_data;
      be <= next_be;
    end

    // read port
    assign entry_data_out[entry] = {LINE_BITS{read_index == WQ_INDEX_BITS'(entry)}} & data;
    assign entry_be_out[entry] = {BE_BITS{read_index == WQ_INDEX_BITS'(entry)}} & be;
  end

  always_comb begin
    read_data = '0;
    read_be = '0;
    for (int entry = 0; entry < WQ_ENTRIES; entry++) begin
      read_data = read_data | entry_data_out[entry];
      read_be = read_be | entry_be_out[entry];
    end
  end

endmodule
