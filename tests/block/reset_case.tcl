# ------------------------------------------------------------------
# reset_case.tcl  shift-mode constants at register reset pins
# ------------------------------------------------------------------
# Environment: RESET_LIBERTY (list), RESET_DB, RESET_SDC (list), RESET_ROOT,
# RESET_PINS (list of pin names), RESET_OUT.

foreach lib $::env(RESET_LIBERTY) { read_liberty $lib }
read_db $::env(RESET_DB)

# SDC read as signoff reads it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
cd $::env(RESET_ROOT)
foreach file $::env(RESET_SDC) { source $file }

# One row per register pin of the listed names
set out [open $::env(RESET_OUT) w]
set rows 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} { continue }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_property $pin lib_pin_name]
    if {$name ni $::env(RESET_PINS)} { continue }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} { set value none }
    puts $out [join [list pin [get_full_name $instance] [$cell name] $name $value] \t]
    incr rows
  }
  $pins finish
}
puts $out [join [list end $rows] \t]
close $out
