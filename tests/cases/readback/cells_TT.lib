library (asap7sc7p5t_INVBUF_RVT_TT_nldm_211120) {
  time_unit : "1ps";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  cell (BUFx4_ASAP7_75t_R) {
    area : 0.1;
  }
}
