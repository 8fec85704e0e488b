/* Written by tests/cases/views/make_cases.py */
library (small_block_SS) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  type (din_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }
  cell (small_block) {
    area : 58.32 ;
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.0 ;
    }
    bus (din) {
      bus_type : din_bus ;
      direction : input ;
      capacitance : 0.5 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("20") ; }
        fall_constraint (scalar) { values ("20") ; }
      }
    }
    pin (dout) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("100") ; }
        cell_fall (scalar) { values ("100") ; }
        rise_transition (scalar) { values ("10") ; }
        fall_transition (scalar) { values ("10") ; }
      }
    }
  }
}
