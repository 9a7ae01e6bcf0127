library (tme_typical) {
  comment : "";
  time_unit : "1ps";
  cell (tme) {
    area : 30108.516;
  }
}
