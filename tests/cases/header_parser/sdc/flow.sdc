# ------------------------------------------------------------------
# flow.sdc  header parser, functional and shift clocks together
# ------------------------------------------------------------------
# The stock flow synthesizes, places and repairs with this file. test_mode
# and scan_en are left free, so every register sees its functional clock
# and scan_clk, and the repair steps see shift paths as well as functional
# ones. Times in ns.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
set core_period 8.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

set rx_period 10.0
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

set shift_period 20.0
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# Each clock mux passes either its functional clock or scan_clk. The group
# is named, so that reading this file again after the tree replaces it.
set_clock_groups -name test_clock_select -logically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {core_clk rx_clk}]

set_clock_uncertainty -setup 0.100 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold  0.025 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -setup 0.025 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.010 [get_clocks scan_clk]

# Signoff allows 150 ps of slew at the register clock pins at the typical
# corner. The tree and repair steps are held to it at every corner they
# time, which is stricter at the slow corner.
set_max_transition 0.150 -clock_path [all_clocks]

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
# Line interface, rx_clk
# ------------------------------------------------------------------
set outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_valid rx_data* rx_sop rx_eop rx_empty*}]
set_input_delay  {*}$outside -max [expr { 0.40 * $rx_period }] $rx_inputs
set_input_delay  {*}$outside -min [expr { 0.02 * $rx_period }] $rx_inputs
set_output_delay {*}$outside -max [expr { 0.30 * $rx_period }] [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# ------------------------------------------------------------------
# Metadata and configuration interfaces, core_clk
# ------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {meta_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {meta_valid meta_data* cfg_ready cfg_rvalid cfg_rdata*}]
set_input_delay  {*}$outside -max [expr { 0.40 * $core_period }] $core_inputs
set_input_delay  {*}$outside -min [expr { 0.02 * $core_period }] $core_inputs
set_output_delay {*}$outside -max [expr { 0.30 * $core_period }] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ------------------------------------------------------------------
# Tester interface, scan_clk
# ------------------------------------------------------------------
# The tester drives and strobes every port on scan_clk in shift mode, with
# 40% of the shift period outside the block and no hold budget. The
# functional ports carry this budget beside their own, so that the repair
# steps see shift hold at the configuration and line inputs too.
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name !~ *_clk && name !~ *_rst_n && name != test_mode" *]
set_input_delay  {*}$outside -max [expr { 0.40 * $shift_period }] -add_delay $tester_inputs
set_input_delay  {*}$outside -min 0 -add_delay $tester_inputs
set_output_delay {*}$outside -max [expr { 0.40 * $shift_period }] -add_delay [all_outputs]
set_output_delay {*}$outside -min 0 -add_delay [all_outputs]

# ------------------------------------------------------------------
# Asynchronous crossings
# ------------------------------------------------------------------
# rx_clk and core_clk are unrelated. Every path between them is a Gray
# pointer, a reset view or the core-active flag into a synchronizer, or a
# FIFO word read under a synchronized pointer, so its data delay is bounded to the shorter period and hold is
# not checked.
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset pin reaches nothing but the first stages of its two
# synchronizers, which sample it on their own clocks. Only the data delay
# from the pin is bounded, so that the synchronizers of one pin see its
# edges within one core period of each other, and hold is not checked.
set resets [get_ports {rx_rst_n core_rst_n}]
set_max_delay $core_period -from $resets
set_false_path -hold -from $resets
