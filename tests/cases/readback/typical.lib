library (tme_typical) {
  comment : "";
  time_unit : "1ps";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  cell (tme) {
    area : 30108.516;
  }
}
