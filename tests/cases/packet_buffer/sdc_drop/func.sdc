# ------------------------------------------------------------------
# func.sdc  packet buffer drop functional mode, times in ps
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional mode: every clock mux selects its functional clock and every
# scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Scan enable held low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Core clock and its divided clock
# ------------------------------------------------------------------
set core_period 1500
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The pacing logic runs on core_clk divided by two. The clock is defined on
# the output of its test mux rather than on the toggle register, whose own
# output crashes the tree builder.
set div_root [get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" u_div_clk_mux*] -filter "direction == output"]
create_generated_clock -name core_div_clk -source [get_ports core_clk] -divide_by 2 $div_root

# ------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------
set port_period 1250
create_clock -name p0_clk -period $port_period [get_ports p0_clk]
create_clock -name p1_clk -period $port_period [get_ports p1_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
# Port 0 and port 1 interfaces
# ------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. Inputs leave
# 40% of the period outside the block and outputs 30%, since the egress
# registers launch on the falling edge. Inputs keep 20 ps of hold. The
# pause input of each port (pN_out_pause) takes the same budget.
foreach port_name {p0 p1} {
  set inputs  [get_ports -filter "direction == input && name != ${port_name}_clk && name != ${port_name}_rst_n" ${port_name}_*]
  set outputs [get_ports -filter "direction == output" ${port_name}_*]
  set outside [at_mean_arrival ${port_name}_clk]
  set_input_delay  {*}$outside -max [expr { 0.4 * $port_period }] $inputs
  set_input_delay  {*}$outside -min 20 $inputs
  set_output_delay {*}$outside -max [expr { 0.3 * $port_period }] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# ------------------------------------------------------------------
# Configuration interface
# ------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr { 0.4 * $core_period }] [get_ports cfg_*]
set_input_delay {*}$outside -min 20 [get_ports cfg_*]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# In functional mode a scan-in port reaches only scan inputs that scan
# enable holds deselected, and a scan-out port carries the last flop of a
# chain, whose clock depends on the stitch. Both are bounded like an
# asynchronous signal, and hold is not checked.
set_max_delay $port_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $port_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ------------------------------------------------------------------
# Asynchronous crossings
# ------------------------------------------------------------------
# Port and core clocks are unrelated. Every path between them is a Gray
# pointer into a synchronizer or a FIFO word read under a synchronized
# pointer, so its data delay is bounded to one period and hold is not
# checked.
set core_clocks [get_clocks {core_clk core_div_clk}]
foreach port_clock {p0_clk p1_clk} {
  set_max_delay -ignore_clock_latency -from [get_clocks $port_clock] -to $core_clocks $port_period
  set_false_path -hold -from [get_clocks $port_clock] -to $core_clocks
  set_max_delay -ignore_clock_latency -from $core_clocks -to [get_clocks $port_clock] $port_period
  set_false_path -hold -from $core_clocks -to [get_clocks $port_clock]
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset is asynchronous at its pin and enters through a two-stage
# synchronizer, so only its data delay is bounded.
set resets [get_ports *_rst_n]
set_max_delay $port_period -from $resets
set_false_path -hold -from $resets
