library (checks_stand_in_slice) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  cell (ha_slice) {
    area : 11433;
    is_macro_cell : true;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (mesh_rx_req_valid) {
      direction : input;
      capacitance : 1.0;
    }
    pin (d2d_rx_req_valid) {
      direction : input;
      capacitance : 1.0;
    }
  }
}
