/* ------------------------------------------------------------------
   bad_clear.lib  a made-up flop whose clear expression is unreadable
   ------------------------------------------------------------------ */

library (bad_clear) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (SDFRHx1_BAD) {
    area : 1.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
      clear : "(RN";
    }
    pin (CLK) { direction : input; clock : true; capacitance : 1.0; }
    pin (D)   { direction : input; capacitance : 1.0; }
    pin (RN)  { direction : input; capacitance : 1.0; }
    pin (QN)  { direction : output; function : "IQN"; }
  }
}
