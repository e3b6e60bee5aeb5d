// ----------------------------------------------------------------------------
// clock_gate_stub.sv
// Clock gate placeholder for the formal copy
// ----------------------------------------------------------------------------

module ixe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = 1'b0;

endmodule
