module dmem_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        xfer_req,
  output logic [11:2] xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  logic ack;
  logic address_phase;
  logic size_ok;
  logic start;
  logic waiting;
  logic done;
  logic core_down;
  logic data_phase_first;
  logic unused_bits;

  dmem_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (xfer_ack),
    .q     (ack)
  );

  // word transfers only, and sequential beats are taken as single ones
  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};
  assign core_down = ~core_rst_n;
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign size_ok = ahb_hsize == 3'd2;
  assign start = address_phase & size_ok;
  assign waiting = ~ahb_hreadyout & ~ahb_hresp;
  assign done = xfer_req & ack;

  // response state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      xfer_req <= 1'b0;
      data_phase_first <= 1'b0;
    end else begin
      data_phase_first <= start;
      xfer_req <= waiting & ~ack & ~core_down;
      if (ahb_hreadyout) begin
        ahb_hreadyout <= ~address_phase;
        ahb_hresp <= address_phase & ~size_ok;
      end else if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hreadyout <= done;
        ahb_hresp <= ~done & core_down;
      end
    end
  end

  // holding registers, no reset
  always_ff @(posedge hclk) begin
    if (start) begin
      xfer_addr <= ahb_haddr[11:2];
      xfer_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_phase_first & xfer_write) begin
      xfer_wdata <= ahb_hwdata;
    end
  end

  // read data is taken from the core's holding register, stable once ack is seen
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (done) begin
      ahb_hrdata <= xfer_write ? '0 : xfer_rdata;
    end
  end

endmodule
