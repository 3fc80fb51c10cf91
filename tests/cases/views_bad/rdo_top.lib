/* Bad case for the views readback: pin y turned to an input, and no VSS supply pin */
library (rdo_top_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  voltage_map("VDD", 1.08);
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("rdo_top") {
    area : 5000;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("a") {
      direction : input;
      capacitance : 0.01;
    }
    pin("y") {
      direction : input;
      capacitance : 0.01;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      capacitance : 0.01;
    }
  }
}
