/* ------------------------------------------------------------------
   cells.lib  made-up clock gate, macro and gate for the reset check
   ------------------------------------------------------------------ */

library (reset_crossings_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, ff);

  type (word) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (test_and2) {
    area : 1.0;
    pin (A) { direction : input; capacitance : 1.0; }
    pin (B) { direction : input; capacitance : 1.0; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }

  cell (test_clock_gate) {
    area : 4.0;
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "IQ") {
      table : "L L L : - : L, \
               L H - : - : H, \
               L - H : - : H, \
               H - - : - : N";
    }
    pin (IQ)   { direction : internal; internal_node : "IQ"; }
    pin (CLK)  { direction : input; clock : true; clock_gate_clock_pin : true; capacitance : 1.0; }
    pin (GATE) { direction : input; clock_gate_enable_pin : true; capacitance : 1.0; }
    pin (SCE)  { direction : input; clock_gate_test_pin : true; capacitance : 1.0; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK * IQ"; }
  }

  cell (test_macro) {
    area : 100.0;
    memory () {
      type : ram;
      address_width : 2;
      word_width : 2;
    }
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
    pin (enable) { direction : input; capacitance : 1.0; }
    bus (address) { bus_type : word; direction : input; capacitance : 1.0; }
    bus (write_data) { bus_type : word; direction : input; capacitance : 1.0; }
    bus (read_data) { bus_type : word; direction : output; }
  }
}
