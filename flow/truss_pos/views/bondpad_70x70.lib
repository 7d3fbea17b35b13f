/* Timing view of the kit's 70 x 70 um bond pad: a metal stack with one pin, no delay. */
library (truss_bondpad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
