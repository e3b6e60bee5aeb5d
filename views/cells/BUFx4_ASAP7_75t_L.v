// ----------------------------------------------------------------------------
// BUFx4_ASAP7_75t_L.v
// Behavioural simulation model of the kit buffer
// ----------------------------------------------------------------------------

module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
