/* ----------------------------------------------------------------------------
 * vt_sensor_ff.lib
 * Timing model of the voltage and temperature sensor
 * ---------------------------------------------------------------------------- */

library (vt_sensor_ff) {

  /* Units */
  technology (cmos);
  delay_model              : table_lookup;
  time_unit                : "1ns";
  voltage_unit             : "1V";
  current_unit             : "1mA";
  leakage_power_unit       : "1uW";
  pulling_resistance_unit  : "1kohm";
  capacitive_load_unit (1, pf);

  /* Operating conditions */
  nom_process              : 1;
  nom_voltage              : 0.77;
  nom_temperature          : 0;
  operating_conditions (PVT_0P77V_0C) {
    process                : 1;
    voltage                : 0.77;
    temperature            : 0;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0.0);

  /* Thresholds */
  input_threshold_pct_rise        : 50;
  input_threshold_pct_fall        : 50;
  output_threshold_pct_rise       : 50;
  output_threshold_pct_fall       : 50;
  slew_lower_threshold_pct_rise   : 20;
  slew_upper_threshold_pct_rise   : 80;
  slew_lower_threshold_pct_fall   : 20;
  slew_upper_threshold_pct_fall   : 80;
  slew_derate_from_library        : 1.0;

  /* Defaults */
  default_max_transition          : 0.250;
  default_fanout_load             : 1;
  default_inout_pin_cap           : 0.0;
  default_input_pin_cap           : 0.001;
  default_output_pin_cap          : 0.0;
  default_cell_leakage_power      : 0.0;
  default_leakage_power_density   : 0.0;

  type (bus_8) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 8;
    bit_from   : 7;
    bit_to     : 0;
    downto     : true;
  }

  type (bus_10) {
    base_type  : array;
    data_type  : bit;
    bit_width  : 10;
    bit_from   : 9;
    bit_to     : 0;
    downto     : true;
  }

  /* The sensor sheet gives single figures, so the slow, typical and fast
   * libraries carry the same timing and differ only in their conditions. */
  cell (vt_sensor) {
    area                : 120.0;
    interface_timing    : true;
    dont_touch          : true;
    dont_use            : true;
    is_macro_cell       : true;

    /* Supply draw left at 0 here because the sign-off adds the sheet's 0.4 mW per instance */
    cell_leakage_power  : 0.0;

    pg_pin (VDD) {
      voltage_name  : VDD;
      pg_type       : primary_power;
    }

    pg_pin (VSS) {
      voltage_name  : VSS;
      pg_type       : primary_ground;
    }

    /* Sensor clock */
    pin (clk) {
      direction        : input;
      clock            : true;
      capacitance      : 0.002;
      max_transition   : 0.150;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* Enable and configuration */
    pin (en) {
      direction        : input;
      capacitance      : 0.001;
      max_transition   : 0.250;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin    : "clk";
        timing_type    : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin    : "clk";
        timing_type    : hold_rising;
        rise_constraint (scalar) { values ("0.030"); }
        fall_constraint (scalar) { values ("0.030"); }
      }
    }

    bus (cfg) {
      bus_type         : bus_8;
      direction        : input;
      capacitance      : 0.001;
      max_transition   : 0.250;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin    : "clk";
        timing_type    : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin    : "clk";
        timing_type    : hold_rising;
        rise_constraint (scalar) { values ("0.030"); }
        fall_constraint (scalar) { values ("0.030"); }
      }
    }

    /* Code and valid */
    bus (code) {
      bus_type         : bus_10;
      direction        : output;
      max_capacitance  : 0.030;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin    : "clk";
        timing_type    : rising_edge;
        timing_sense   : non_unate;
        cell_rise (scalar)       { values ("0.280"); }
        cell_fall (scalar)       { values ("0.280"); }
        rise_transition (scalar) { values ("0.040"); }
        fall_transition (scalar) { values ("0.040"); }
      }
    }

    pin (valid) {
      direction        : output;
      max_capacitance  : 0.030;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin    : "clk";
        timing_type    : rising_edge;
        timing_sense   : non_unate;
        cell_rise (scalar)       { values ("0.280"); }
        cell_fall (scalar)       { values ("0.280"); }
        rise_transition (scalar) { values ("0.040"); }
        fall_transition (scalar) { values ("0.040"); }
      }
    }
  }
}
