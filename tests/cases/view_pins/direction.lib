library (block_SS) {
  cell ("block") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    bus("data") {
      bus_type : data_1;
      direction : input;
      pin("data[0]") {
        direction : input;
      }
    }
    pin("ready") {
      direction : inout;
    }
  }
}
