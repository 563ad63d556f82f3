# ------------------------------------------------------------------
# tester_hold.tcl  shift hold behind every tester input, one corner
# ------------------------------------------------------------------
# Run by flow/tester_hold.py on signoff's layout and parasitics of one
# corner, with the block's shift SDC read as signoff reads it.
foreach path $::env(HOLD_LIBERTY) {
  read_liberty $path
}
read_db $::env(HOLD_ODB)

# A flat layout's names hold slashes, so signoff's SPEF divides by "|".
set divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
foreach path $::env(HOLD_SDC) {
  source $path
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Tester inputs
# ------------------------------------------------------------------
# Every input but the clock sources and the ports that the DFT spec names
# for test mode, scan enable and scan data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_ports || $name in $::env(HOLD_SKIP) } {
    continue
  }
  lappend inputs $port
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------
# One line for each endpoint that an input reaches with a hold check, and
# one for each input that reaches none, since a reset is bounded by
# set_max_delay alone.
set output [open $::env(HOLD_REPORT) w]
foreach port $inputs {
  set paths [sta::find_timing_paths -path_delay min -from $port -group_path_count 100000 \
               -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $output "[get_full_name $port]\t-\tunchecked"
    continue
  }
  foreach path $paths {
    puts $output [format "%s\t%s\t%.2f" [get_full_name $port] [get_full_name [$path pin]] \
                    [expr { [$path slack] * 1e12 }]]
  }
}
close $output
puts "tester_hold: [llength $inputs] inputs timed at $::env(HOLD_CORNER)"
