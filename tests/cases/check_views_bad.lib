library (oatmeal_chip_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
  cell ("oatmeal_chip") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.0470;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 2.0470;
    }
    pin("nand_dqs") {
      direction : output;
    }
    pin("ring_sdo") {
      direction : output;
    }
    bus("host_data") {
      pin("host_data[1]") {
        direction : inout;
      }
      pin("host_data[0]") {
        direction : inout;
      }
    }
    pin("host_data[16]") {
      direction : inout;
    }
  }
}
