/* Written by flow/views/make_pll_views.py: change that script and run it again, never this file. */
library (disp_pll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  type (div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 11;
    bit_from : 10;
    bit_to : 0;
    downto : true;
  }
  cell (disp_pll) {
    area : 1008.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (refclk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (enable) {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 0.6;
      max_transition : 160.0;
        timing () {
          related_pin : "refclk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("150.0"); }
          fall_constraint (scalar) { values ("150.0"); }
        }
        timing () {
          related_pin : "refclk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("60.0"); }
          fall_constraint (scalar) { values ("60.0"); }
        }
    }
    bus (div) {
      bus_type : div_bus;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 0.6;
      max_transition : 160.0;
        timing () {
          related_pin : "refclk";
          timing_type : setup_rising;
          rise_constraint (scalar) { values ("150.0"); }
          fall_constraint (scalar) { values ("150.0"); }
        }
        timing () {
          related_pin : "refclk";
          timing_type : hold_rising;
          rise_constraint (scalar) { values ("60.0"); }
          fall_constraint (scalar) { values ("60.0"); }
        }
    }
    /* Lock comes from the loop filter with no relation to refclk. */
    pin (lock) {
      direction : output;
      max_capacitance : 20.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    /* The clock is defined on this pin by the constraints, with its source latency. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 20.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
