library (small) {
  leakage_power_unit : "1pW";
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    leakage_power () { value : 100; when : "A"; }
    leakage_power () { value : 300; when : "!A"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.379;
    leakage_power () { value : 1000; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.087;
    leakage_power () { value : 500; }
  }
}
