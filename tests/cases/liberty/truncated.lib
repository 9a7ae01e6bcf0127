/* Clock gate library cut short */
library (tme_case_SEQ_SLVT_SS_truncated) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    area : 0.2916;
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
