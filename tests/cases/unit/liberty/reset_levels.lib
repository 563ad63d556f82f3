/* ------------------------------------------------------------------
   reset_levels.lib  made-up scan flops whose reset names mislead
   ------------------------------------------------------------------ */

/* RN is active high and SETH active low, against the usual naming, so
   that a level read from the name and one read from the ff group differ. */
library (reset_levels) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;

  cell (SDFRHx1_UNIT) {
    area : 1.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SE * SI) + (SE' * D)";
      clear : "RN";
    }
    pin (CLK) { direction : input; clock : true; capacitance : 1.0; }
    pin (D)   { direction : input; capacitance : 1.0; }
    pin (SI)  { direction : input; capacitance : 1.0; }
    pin (SE)  { direction : input; capacitance : 1.0; }
    pin (RN)  { direction : input; capacitance : 1.0; }
    pin (QN)  { direction : output; function : "IQN"; }
  }

  cell (SDFSHx1_UNIT) {
    area : 1.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SE * SI) + (SE' * D)";
      preset : "SETH'";
    }
    pin (CLK)  { direction : input; clock : true; capacitance : 1.0; }
    pin (D)    { direction : input; capacitance : 1.0; }
    pin (SI)   { direction : input; capacitance : 1.0; }
    pin (SE)   { direction : input; capacitance : 1.0; }
    pin (SETH) { direction : input; capacitance : 1.0; }
    pin (QN)   { direction : output; function : "IQN"; }
  }
}
