// kept whole through synthesis: a flat build turns the chains into trees whose
// gates gather every bank's data in one place, far from the spine
(* dont_touch = "true" *)
module dmem_return_merge
  import dmem_pkg::*;
(
  // edge 5 registers of the column's two banks
  input  logic [1:0]                           bank_valid,
  input  logic [1:0][1:0]                      bank_dest,
  input  logic [1:0][TAG_BITS-1:0]             bank_tag,
  input  logic [1:0][LINE_BITS-1:0]            bank_data,
  input  logic [1:0]                           bank_ecc,

  // return ports, from the west and on to the east
  input  logic [NUM_SLOTS-1:0]                 west_hit,
  input  logic [NUM_SLOTS-1:0][TAG_BITS-1:0]   west_tag,
  input  logic [NUM_SLOTS-1:0][LINE_BITS-1:0]  west_data,
  input  logic [NUM_SLOTS-1:0]                 west_ecc,
  output logic [NUM_SLOTS-1:0]                 east_hit,
  output logic [NUM_SLOTS-1:0][TAG_BITS-1:0]   east_tag,
  output logic [NUM_SLOTS-1:0][LINE_BITS-1:0]  east_data,
  output logic [NUM_SLOTS-1:0]                 east_ecc,

  // dma response, from the east and on to the west
  input  logic                                 east_dma_hit,
  input  logic [LINE_BITS-1:0]                 east_dma_data,
  input  logic                                 east_dma_ecc,
  output logic                                 west_dma_hit,
  output logic [LINE_BITS-1:0]                 west_dma_data,
  output logic                                 west_dma_ecc
);

  logic [1:0][NUM_SLOTS-1:0] port_hit;
  logic [1:0]                dma_hit;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int port = 0; port < NUM_SLOTS; port++) begin
        port_hit[bank][port] = bank_valid[bank] & (bank_dest[bank] == 2'(port));
      end
      dma_hit[bank] = bank_valid[bank] & (bank_dest[bank] == DEST_DMA);
    end
  end

  // ports
  always_comb begin
    for (int port = 0; port < NUM_SLOTS; port++) begin
      east_hit[port] = west_hit[port] | port_hit[0][port] | port_hit[1][port];
      east_tag[port] = west_tag[port]
        | (bank_tag[0] & {TAG_BITS{port_hit[0][port]}})
        | (bank_tag[1] & {TAG_BITS{port_hit[1][port]}});
      east_data[port] = west_data[port]
        | (bank_data[0] & {LINE_BITS{port_hit[0][port]}})
        | (bank_data[1] & {LINE_BITS{port_hit[1][port]}});
      east_ecc[port] = west_ecc[port]
        | (bank_ecc[0] & port_hit[0][port])
        | (bank_ecc[1] & port_hit[1][port]);
    end
  end

  // dma
  assign west_dma_hit = east_dma_hit | dma_hit[0] | dma_hit[1];
  assign west_dma_data = east_dma_data
    | (bank_data[0] & {LINE_BITS{dma_hit[0]}})
    | (bank_data[1] & {LINE_BITS{dma_hit[1]}});
  assign west_dma_ecc = east_dma_ecc
    | (bank_ecc[0] & dma_hit[0])
    | (bank_ecc[1] & dma_hit[1]);

endmodule
