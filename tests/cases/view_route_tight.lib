/* ========================================================================== */
/* view_route_tight.lib : cell of the tight abstract, pins only               */
/* ========================================================================== */
library (view_route_tight) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("view_case") {
    area : 233.28;
    is_macro_cell : true;
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
    }
    pin("data_out") {
      direction : output;
    }
  }
}
