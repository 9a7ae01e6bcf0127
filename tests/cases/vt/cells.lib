library (vt_cases) {
  leakage_power_unit : "1pW";
  cell (INVx1_ASAP7_75t_R) {
    leakage_power () {
      value : 600.0;
      when : "A";
    }
    leakage_power () {
      value : 800.0;
      when : "!A";
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    leakage_power () {
      value : 4800.0;
      when : "A";
    }
  }
  cell (INVx1_ASAP7_75t_SL) {
    leakage_power () {
      value : 31000.0;
      when : "A";
    }
  }
}
