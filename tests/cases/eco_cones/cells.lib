/* Cells for the cone tests: a few of the kit's kinds, without timing */
library (cone_cells) {
  time_unit : "1ps";
  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "!A";
      timing () {
        related_pin : "A";
        cell_rise (delay_template) { values ("1.0, 2.0", \
                                            "3.0, 4.0"); }
      }
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!(A * B))"; }
  }
  cell (FAx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (CI) { direction : input; }
    pin (CON) { direction : output; function : "(!((A * B) + (CI * (A + B))))"; }
    pin (SN) { direction : output; function : "(!(A ^ B ^ CI))"; }
  }
  cell (TIEHIx1_ASAP7_75t_R) {
    pin (H) { direction : output; function : "1"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!((SE * SI) + (!SE * D))"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    test_cell () {
      pin (D) { direction : input; }
      pin (QN) { direction : output; function : "IQ"; signal_type : "test_scan_out_inverted"; }
    }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : "latch_posedge";
    statetable ("CLK ENA", "IQ") { table : "L L : - : L"; }
    pin (CLK) { direction : input; }
    pin (ENA) { direction : input; }
    pin (GCLK) { direction : output; function : "(CLK * IQ)"; }
  }
  cell (store) {
    bus (dout) { bus_type : word2; direction : output; }
    pin (clk) { direction : input; }
  }
}
