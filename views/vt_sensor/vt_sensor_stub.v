// ----------------------------------------------------------------------------
// vt_sensor_stub.v
// Port-only view of the voltage and temperature sensor
// ----------------------------------------------------------------------------

(* blackbox *)
module vt_sensor (
  input  wire       clk,
  input  wire       en,
  input  wire [7:0] cfg,
  output wire [9:0] code,
  output wire       valid
);

endmodule
