/* Partition view of the small gap case: the two clock pins alone */
library (gap_port) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (gbx_port) {
    area : 0;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (rx_clk) {
      direction : input;
      clock : true;
      capacitance : 2.3;
    }
  }
}
