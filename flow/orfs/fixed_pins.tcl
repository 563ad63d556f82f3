# ------------------------------------------------------------------
# fixed_pins.tcl  signal pins fixed from a pin table
# ------------------------------------------------------------------
# IO_CONSTRAINTS of the floorplan step. PIN_TABLE (flow/pin_table.tcl)
# gives each pin its edge and its centre along that edge, which is kept.
# The die follows the design's own utilization, so a pin on the top or
# right edge moves out with that edge.
source $::env(PIN_TABLE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($units) }]
set die_y0 [expr { [$die yMin] / double($units) }]
set die_x1 [expr { [$die xMax] / double($units) }]
set die_y1 [expr { [$die yMax] / double($units) }]

set signal_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend signal_pins [$bterm getName]
  }
}

set placed {}
foreach {name edge layer offset} $fixed_pins {
  if { $name ni $signal_pins } {
    utl::error FLW 981 "fixed_pins: $name of the pin table is not a port of the design"
  }
  switch $edge {
    bottom { set location [list $offset $die_y0] }
    top    { set location [list $offset $die_y1] }
    left   { set location [list $die_x0 $offset] }
    right  { set location [list $die_x1 $offset] }
    default { utl::error FLW 982 "fixed_pins: $name has no edge $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  lappend placed $name
}

set missing {}
foreach name $signal_pins {
  if { $name ni $placed } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  utl::error FLW 983 "fixed_pins: no position for [join $missing {, }]"
}
utl::info FLW 984 "fixed_pins: [llength $placed] pins fixed from $::env(PIN_TABLE)"
