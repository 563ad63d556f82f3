# ------------------------------------------------------------------
# scan_pins.tcl  fixed positions of the scan ports
# ------------------------------------------------------------------
# The tester pinout fixes the scan ports. Each position is a fraction of
# the die edge, so that it holds for either size of the core. scan_in[k]
# lies on the west edge and scan_out[k] on the east edge at the same
# height, chains 0 to 3 below the SRAM band and 4 to 7 above it. The test
# controls lie on the south edge.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr { [$die dx] / double($units) }]
set die_height [expr { [$die dy] / double($units) }]

# port  edge  fraction
set positions {
  scan_in[0]  west  0.08    scan_out[0]  east  0.08
  scan_in[1]  west  0.18    scan_out[1]  east  0.18
  scan_in[2]  west  0.28    scan_out[2]  east  0.28
  scan_in[3]  west  0.38    scan_out[3]  east  0.38
  scan_in[4]  west  0.62    scan_out[4]  east  0.62
  scan_in[5]  west  0.72    scan_out[5]  east  0.72
  scan_in[6]  west  0.82    scan_out[6]  east  0.82
  scan_in[7]  west  0.92    scan_out[7]  east  0.92
  scan_en     south 0.46
  test_mode   south 0.50
  scan_clk    south 0.54
}

# The reduced block has fewer chains, so a chain port that the design
# lacks is passed over. A scan port of the design that the list lacks, or
# a missing test control, stops the floorplan.
set listed {}
foreach {port edge fraction} $positions {
  lappend listed $port
}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_} [$bterm getName]] && [lsearch -exact $listed [$bterm getName]] < 0 } {
    utl::error FLW 975 "scan_pins: [$bterm getName] has no fixed position"
  }
}

foreach {port edge fraction} $positions {
  if { [$block findBTerm $port] == "NULL" } {
    if { ![regexp {^scan_(in|out)\[[1-9]\]$} $port] } {
      utl::error FLW 976 "scan_pins: the design has no port $port"
    }
    continue
  }
  switch $edge {
    west  { set layer Metal3; set location [list 0.0 [expr { $fraction * $die_height }]] }
    east  { set layer Metal3; set location [list $die_width [expr { $fraction * $die_height }]] }
    south { set layer Metal2; set location [list [expr { $fraction * $die_width }] 0.0] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}
