# ------------------------------------------------------------------
# shift.sdc  packet buffer drop scan shift mode, times in ps
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Test mode: every clock mux selects scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------
# 100 MHz tester shift rate.
set shift_period 10000
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Tester interface
# ------------------------------------------------------------------
# Scan data and every other port, the configuration and pause inputs
# among them, are driven and strobed by the tester on scan_clk: 40% of the
# shift period outside the block for setup, none for hold. The flow
# constraints carry the same budgets, so the stock repair fixes these
# paths too.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name !~ *_clk && name !~ *_rst_n && name != test_mode && name != scan_en" *]
set_input_delay  {*}$outside -max [expr { 0.4 * $shift_period }] $tester_inputs
set_input_delay  {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max [expr { 0.4 * $shift_period }] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Resets stay asynchronous at their pins in test too and enter through
# their synchronizers, so only their data delay is bounded, to the port
# clock period as in functional mode.
set resets [get_ports *_rst_n]
set_max_delay 1250 -from $resets
set_false_path -hold -from $resets
