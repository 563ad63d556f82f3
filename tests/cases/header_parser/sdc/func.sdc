# ------------------------------------------------------------------
# func.sdc  header parser functional mode, times in ns
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional mode: both clock muxes select their functional clock, and
# every reset bypass follows the synchronized reset.
set_case_analysis 0 [get_ports test_mode]
# Scan enable held low: flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
set core_period 8.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

set rx_period 10.0
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

set_clock_uncertainty -setup 0.100 [all_clocks]
set_clock_uncertainty -hold  0.025 [all_clocks]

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
# Inputs leave 40% of the period outside the block and keep 2% of it for
# hold, outputs leave 30%.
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
# Scan ports
# ------------------------------------------------------------------
# In functional mode a scan-in port reaches only scan inputs that scan
# enable holds deselected, and a scan-out port carries the last flop of a
# chain, whose clock depends on the stitch. Both are bounded like an
# asynchronous signal, and hold is not checked.
set_max_delay $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ------------------------------------------------------------------
# Asynchronous crossings
# ------------------------------------------------------------------
# rx_clk and core_clk are unrelated. Every path between them is a Gray
# pointer, a reset view or the core-active flag into a synchronizer, or a
# FIFO word read under a synchronized pointer, so its data delay is bounded to the shorter period, which keeps
# the pointer bits within one cycle of each other, and hold is not checked.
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
