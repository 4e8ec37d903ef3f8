library (fap_top_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell ("fap_top") {
    area : 8000;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin("res_eol") {
      direction : output;
    }
    pin("res_ready") {
      direction : input;
      capacitance : 0.002;
    }
    pin("res_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.0");
        }
        cell_fall(scalar) {
          values("1.0");
        }
        rise_transition(scalar) {
          values("0.1");
        }
        fall_transition(scalar) {
          values("0.1");
        }
      }
    }
  }
}
