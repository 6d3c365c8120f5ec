`timescale 1ns/1ps

`ifndef FAKERAM_FAULTS
`define FAKERAM_FAULTS
// faults that a testbench plants between runs of its own, in any bank and macro (4 is the check macro)
package fakeram_faults;
  localparam int MAX_FAULTS = 16;
  int count = 0;
  int bank [MAX_FAULTS];
  int macro [MAX_FAULTS];
  int line [MAX_FAULTS];
  int bit_index [MAX_FAULTS];
  int value [MAX_FAULTS];
  // -1 for a stuck bit, else the line whose write of the bit from 1 to 0 sets the bit of this line to 1
  int aggressor [MAX_FAULTS];
endpackage
`endif

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // stuck-at fault planted by +sram_fault=bank,macro,line,bit,value
  bit fault_on = 1'b0;
  int fault_line = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // bank and macro are matched apart, since a netlist names the macro \u_check.u_ram inside the bank
  int own_bank = -1;
  int own_macro = -1;

  initial begin
    string arg;
    string path;
    int bank, macro, line, bit_index, value;
    path = $sformatf("%m");
    for (int b = 0; b < 8; b++) if (path_has(path, $sformatf("u_bank%0d.", b))) own_bank = b;
    if (path_has(path, "u_check")) own_macro = 4;
    if ($value$plusargs("sram_fault=%s", arg) &&
        $sscanf(arg, "%d,%d,%d,%d,%d", bank, macro, line, bit_index, value) == 5 &&
        macro == 4 && path_has(path, $sformatf("u_bank%0d.", bank)) && path_has(path, "u_check")) begin
      fault_on = 1'b1;
      fault_line = line;
      fault_bit = bit_index;
      fault_value = value[0];
      $display("sram fault: %s line %0d bit %0d stuck at %0d", path, line, bit_index, value);
    end
  end

  function automatic logic [31:0] stuck(input logic [7:0] addr, input logic [31:0] word);
    logic [31:0] result = word;
    if (fault_on && int'(addr) == fault_line) result[fault_bit] = fault_value;
    for (int i = 0; i < fakeram_faults::count; i++)
      if (fakeram_faults::bank[i] == own_bank && fakeram_faults::macro[i] == own_macro &&
          fakeram_faults::aggressor[i] < 0 && fakeram_faults::line[i] == int'(addr))
        result[fakeram_faults::bit_index[i]] = fakeram_faults::value[i][0];
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stuck(addr_in, wd_in);
        for (int i = 0; i < fakeram_faults::count; i++)
          if (fakeram_faults::bank[i] == own_bank && fakeram_faults::macro[i] == own_macro &&
              fakeram_faults::aggressor[i] == int'(addr_in) && mem[addr_in][fakeram_faults::bit_index[i]] &&
              !wd_in[fakeram_faults::bit_index[i]])
            mem[fakeram_faults::line[i]][fakeram_faults::bit_index[i]] <= 1'b1;
      end
      rd_out <= stuck(addr_in, mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
