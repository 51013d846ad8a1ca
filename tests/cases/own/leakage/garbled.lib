library (garbled) {
  delay_model : table_lookup;
  leakage_power_unit : "1pW";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    leakage_power () {
      value : 478.466;
      when : "(A * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 935.849;
      when : "(!A * Y)";
      related_pg_pin : VDD;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
    pin (A) {
      direction : input;
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.08748;
    leakage_power () {
      value : 1006.57      when : "(A * B * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 1033.22;
      when : "(!A * !B * Y)";
      related_pg_pin : VDD;
    }
    pin (Y) {
      direction : output;
      function : "(!(A * B))";
    }
  }
}
