// Kept whole through synthesis, so that each gate stays the last cell before its port. Merged
// into the ready and valid logic, the gating's path from the reset synchronizer ran through that
// logic at the arbitration core and back to the ports.
(* dont_touch = "true" *)
module dmem_port_gate #(
  parameter int WIDTH = 1,
  parameter bit CLOSED = 1'b0
) (
  input  logic             gate_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = gate_n ? d : {WIDTH{CLOSED}};

endmodule
