/* Inverter without a function */
library (tme_case_INVBUF_SLVT_SS_missing_function) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (INVxp33_ASAP7_75t_SL) {
    area : 0.04374;
    pin (A) {
      direction : input;
      capacitance : 0.3;
    }
    pin (Y) {
      direction : output;
    }
  }
}
