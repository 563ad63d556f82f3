# ------------------------------------------------------------------
# flow.sdc  packet buffer drop, functional and shift clocks together
# ------------------------------------------------------------------
# The stock flow repairs with this file. test_mode and scan_en are left
# free, so every register sees its functional clock and scan_clk, and the
# repair steps see shift paths as well as functional ones. Times in ps.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Core clock and its divided clock
# ------------------------------------------------------------------
set core_period 1500
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Defined on the divided clock's mux output, since one on the toggle
# register's own output crashes the tree builder.
set div_root [get_pins -of_objects [get_cells -filter "ref_name =~ AO22*" u_div_clk_mux*] -filter "direction == output"]
create_generated_clock -name core_div_clk -source [get_ports core_clk] -divide_by 2 $div_root

# ------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------
set port_period 1250
create_clock -name p0_clk -period $port_period [get_ports p0_clk]
create_clock -name p1_clk -period $port_period [get_ports p1_clk]

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------
set shift_period 10000
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# A second clock on the divided clock's mux stops the tree builder
# (CTS-0114), so scan_clk through that mux is defined once the tree is built.
# It is combinational: its latency must come through the mux's scan input,
# not through the divider register that the core tree also clocks.
set shift_clocks [get_clocks scan_clk]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  create_generated_clock -name scan_div_clk -source [get_ports scan_clk] -combinational \
    -add -master_clock scan_clk $div_root
  set shift_clocks [get_clocks {scan_clk scan_div_clk}]
}

# Each clock mux passes either its functional clock or scan_clk. The group
# is named, so that reading this file again after the tree replaces it: an
# unnamed second group left core_clk timed against scan_div_clk.
set_clock_groups -name test_clock_select -logically_exclusive \
  -group $shift_clocks \
  -group [get_clocks {core_clk core_div_clk p0_clk p1_clk}]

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
# Tester interface
# ------------------------------------------------------------------
# In shift mode the tester drives and strobes every port but the clocks,
# the resets and test_mode on scan_clk, with the budgets of the shift
# constraints. They are added beside the functional budgets, so that the
# repair sees shift hold at the configuration inputs, the pause inputs and
# every other port input, not at the scan ports alone.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name !~ *_clk && name !~ *_rst_n && name != test_mode" *]
set_input_delay  {*}$outside -max [expr { 0.4 * $shift_period }] -add_delay $tester_inputs
set_input_delay  {*}$outside -min 0 -add_delay $tester_inputs
set_output_delay {*}$outside -max [expr { 0.4 * $shift_period }] -add_delay [all_outputs]
set_output_delay {*}$outside -min 0 -add_delay [all_outputs]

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
