// ----------------------------------------------------------------------------
// vt_sensor.v
// Simulation model of the voltage and temperature sensor
// ----------------------------------------------------------------------------

module vt_sensor (
  input  wire       clk,
  input  wire       en,
  input  wire [7:0] cfg,
  output reg  [9:0] code,
  output reg        valid
);

  // The sheet gives no power-up state. The model starts with valid low and
  // the code unknown, because a code is only taken while valid is high.
  initial begin
    valid = 1'b0;
  end

  always @(posedge clk) begin
    if (en) begin
      code <= vt_sensor_stimulus::code_value;
      valid <= 1'b1;
    end else begin
      valid <= 1'b0;
    end
  end

  // The model ignores the configuration
  wire unused_cfg = ^cfg;

endmodule
