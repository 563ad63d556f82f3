# ------------------------------------------------------------------
# tool_repair_hook.tcl  stock repair leaves the stitcher's nets alone
# ------------------------------------------------------------------
# Sourced as PLATFORM_TCL by every session of the tool variant, so the
# platform's own file is sourced first.
if {[info exists ::env(STOCK_PLATFORM_TCL)] && $::env(STOCK_PLATFORM_TCL) ne ""} {
  source $::env(STOCK_PLATFORM_TCL)
}

# The stitcher's cells after plan are dont-touch, and repair_design stops
# with RSZ-3006 where it would buffer a net ahead of a dont-touch load (a
# port link's isolation buffer driving a delay cell 160 um away on the full
# drop). Every net that such a cell drives or loads is set dont-touch for
# the length of each repair, so that the repair leaves it to the stitcher.
proc stitcher_nets_held {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || ![string match scanstitch_* [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} { continue }
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  if {[llength $held]} {
    utl::info FLW 962 "tool_repair_hook: [llength $held] nets of the stitcher's cells held dont-touch"
  }
  return $held
}

proc stitcher_nets_released {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

foreach helper {repair_design_helper repair_timing_helper} {
  if {[info commands $helper] eq "" || [info commands stock_$helper] ne ""} { continue }
  rename $helper stock_$helper
  proc $helper {args} [string map [list HELPER stock_$helper] {
    set held [stitcher_nets_held]
    catch {HELPER {*}$args} result options
    stitcher_nets_released $held
    return -options $options $result
  }]
}
