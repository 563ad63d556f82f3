/* ------------------------------------------------------------------
   test_cells.lib  made-up scan flop with an inverted test_cell output
   ------------------------------------------------------------------ */

library (test_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (SDFIx1_UNIT) {
    area : 1.0;
    ff (IQ, IQN) {
      clocked_on : "CP";
      next_state : "(TE * TI) + (TE' * D)";
    }
    pin (CP) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (D)  { direction : input; capacitance : 1.0; }
    pin (TI) { direction : input; capacitance : 1.0; }
    pin (TE) { direction : input; capacitance : 1.0; }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CP";
        timing_type : rising_edge;
      }
    }
    test_cell () {
      pin (CP) { direction : input; }
      pin (D)  { direction : input; }
      pin (TI) { direction : input; signal_type : test_scan_in; }
      pin (TE) { direction : input; signal_type : test_scan_enable; }
      pin (QN) { direction : output; function : "IQN"; signal_type : test_scan_out_inverted; }
      ff (IQ, IQN) {
        clocked_on : "CP";
        next_state : "D";
      }
    }
  }
}
