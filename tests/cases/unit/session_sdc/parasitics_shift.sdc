# ------------------------------------------------------------------
# parasitics_shift.sdc  tiny shift mode, arrivals printed when read
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
# Scan enable is left to the session, which holds it on the chain
# elements' own pins. Held at the port, it would also hold the clock
# gate's test enable and stop the gated registers' clock at read time.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------
# Every register's clock arrival, as the mean-arrival budget below
# measures it at this point, is printed in ns for the parasitics test
# that reads this log.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
lassign [::clock_arrival::measure scan_clk] clock_name arrivals means
puts "session_parasitics: clock_tree_built $tree_built registers [dict size $arrivals]"
dict for {pin corners} $arrivals {
  dict for {corner seconds} $corners {
    puts [format "session_parasitics: arrival %s %.6f" [get_full_name $pin] [expr {$seconds * 1e9}]]
  }
}

# ------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {valid din[*]}]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 0    $tester_inputs
