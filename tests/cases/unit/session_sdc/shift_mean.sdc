# ------------------------------------------------------------------
# shift_mean.sdc  tiny shift mode, tester budgets at mean arrival
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------
# The budget counts from the register nearest the mean clock arrival once
# the tree is built, and from the ideal edge before. The flag and the
# chosen reference are printed for the session test that reads this log.
set outside [at_mean_arrival scan_clk]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set reference [expr {[llength $outside] > 2 ? [get_full_name [lindex $outside 3]] : "none"}]
puts "session_sdc: clock_tree_built $tree_built reference $reference"

set tester_inputs [get_ports {valid din[*]}]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0    $tester_inputs
