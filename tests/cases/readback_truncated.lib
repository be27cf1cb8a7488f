/* Bad input for readback_model.tcl: a timing view cut off inside its cell */
library (narok_tad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (narok_tad) {
    pin (core_clk) {
      direction : input;
      clock : true;
