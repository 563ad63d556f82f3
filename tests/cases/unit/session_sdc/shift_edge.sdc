# ------------------------------------------------------------------
# shift_edge.sdc  tiny shift mode, tester budgets at the clock edge
# ------------------------------------------------------------------

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------
# The flag is printed for the session test that reads this log.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts "session_sdc: clock_tree_built $tree_built"

set tester_inputs [get_ports {valid din[*]}]
set_input_delay -clock scan_clk -max 4000 $tester_inputs
set_input_delay -clock scan_clk -min 0    $tester_inputs
