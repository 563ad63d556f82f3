# ------------------------------------------------------------------
# macro_place.tcl  SRAM columns with their pins facing the logic
# ------------------------------------------------------------------
# fakeram7 has every signal pin on its left edge, so each macro is turned
# to face a logic region: R0 faces left, MY faces right. Up to two macros
# stand back to back in the middle of the core. Larger sets fill four
# columns: one on each core edge facing inwards and a back-to-back pair in
# the middle, which splits the logic into a left and a right region.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($units) }]
set core_y0 [expr { [$core yMin] / double($units) }]
set core_x1 [expr { [$core xMax] / double($units) }]
set core_y1 [expr { [$core yMax] / double($units) }]

set site_width 0.054
set row_height 0.270

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set count  [llength $macros]
if { $count == 0 } {
  utl::error FLW 911 "macro_place: no macro in the design"
}

set sample [[$block findInst [lindex $macros 0]] getMaster]
set width  [expr { [$sample getWidth] / double($units) }]
set height [expr { [$sample getHeight] / double($units) }]

# ------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------
set middle [expr { ($core_x0 + $core_x1) / 2.0 }]
if { $count <= 2 } {
  set columns [list \
    [list [expr { $middle - $width }] R0] \
    [list $middle                    MY]]
} else {
  set columns [list \
    [list $core_x0                       MY] \
    [list [expr { $middle - $width }]    R0] \
    [list $middle                        MY] \
    [list [expr { $core_x1 - $width }]   R0]]
}
set rows [expr { int(ceil($count / double([llength $columns]))) }]

set spare [expr { ($core_y1 - $core_y0) - $rows * $height }]
if { $spare < 0 } {
  utl::error FLW 912 "macro_place: $rows rows of [format %.1f $height] um do not fit the core"
}
set gap [expr { $spare / ($rows + 1) }]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# A macro width is no whole number of sites, so rounding can push the
# back-to-back pair into each other; the later column then moves right to
# the next site beyond its neighbour.
set index 0
set previous_end $core_x0
foreach column $columns {
  lassign $column x orientation
  set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
  if { $x < $previous_end - 1e-6 } {
    set x [expr { $core_x0 + ceil(($previous_end - $core_x0) / $site_width - 1e-6) * $site_width }]
  }
  set previous_end [expr { $x + $width }]
  for { set row 0 } { $row < $rows && $index < $count } { incr row } {
    set y [expr { $core_y0 + $gap + $row * ($height + $gap) }]
    set y [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
    set name [lindex $macros $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    incr index
  }
}
