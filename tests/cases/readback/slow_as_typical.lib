library (tme_slow) {
  comment : "";
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (tme) {
    area : 30108.516;
  }
}
