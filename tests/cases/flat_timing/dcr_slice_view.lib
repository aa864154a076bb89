/* ============================================================================
   dcr_slice_view.lib   Timing view of the small slice, pins only
   ============================================================================ */

library (dcr_slice_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;

  type (bus8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }

  cell (dcr_slice) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 1.0;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1.0;
    }
    pin (tap_valid) {
      direction : input;
      capacitance : 1.0;
    }
    pin (tap_ready) {
      direction : output;
    }
    bus (scan_in) {
      bus_type : bus8;
      direction : input;
      capacitance : 1.0;
    }
    bus (scan_out) {
      bus_type : bus8;
      direction : output;
    }
  }
}
