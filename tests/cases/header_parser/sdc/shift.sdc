# ------------------------------------------------------------------
# shift.sdc  header parser scan shift mode, times in ns
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Test mode: both clock muxes select scan_clk, and every reset bypass
# holds RESET_B of the chain flops high.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------
# 50 MHz tester shift rate.
set shift_period 20.0
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.025 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.010 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Tester interface
# ------------------------------------------------------------------
# Scan data and every other port are driven and strobed by the tester on
# scan_clk: 40% of the shift period outside the block for setup, none for
# hold.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name !~ *_clk && name !~ *_rst_n && name != test_mode && name != scan_en" *]
set_input_delay  {*}$outside -max [expr { 0.40 * $shift_period }] $tester_inputs
set_input_delay  {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max [expr { 0.40 * $shift_period }] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# In test mode each reset pin still reaches nothing but the first stages
# of its synchronizers, clocked by scan_clk, so only its data delay is
# bounded, to the core clock period as in functional mode.
set resets [get_ports {rx_rst_n core_rst_n}]
set_max_delay 8.0 -from $resets
set_false_path -hold -from $resets
