# ------------------------------------------------------------------
# macro_place.tcl  SRAM band across the core, pins facing the logic
# ------------------------------------------------------------------
# Every signal pin of an RM_IHPSG13_1P macro lies on its bottom edge. The
# first macro (by name) stands in the middle of the core facing down (R0),
# and a second one sits on top of it facing up (MX). The band splits the
# logic into a lower and an upper island, joined by the channels at its
# ends. A hard placement blockage of MACRO_PLACE_HALO um around each
# macro keeps cells off its pins and supply straps.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($units) }]
set core_y0 [expr { [$core yMin] / double($units) }]
set core_x1 [expr { [$core xMax] / double($units) }]
set core_y1 [expr { [$core yMax] / double($units) }]
set halo    [lindex $::env(MACRO_PLACE_HALO) 0]

set site_width 0.48
set row_height 3.78

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $macros]
set count  [llength $macros]
if { $count == 0 || $count > 2 } {
  utl::error FLW 971 "macro_place: $count macros, the band holds one or two"
}

# ------------------------------------------------------------------
# Band
# ------------------------------------------------------------------
set heights {}
set widest  0
foreach inst $macros {
  set master [$inst getMaster]
  lappend heights [expr { [$master getHeight] / double($units) }]
  set widest [expr { max($widest, [$master getWidth] / double($units)) }]
}
set gap 4.0
set band [expr { [tcl::mathop::+ {*}$heights] + ($count - 1) * $gap }]
if { $widest + 2 * $halo > $core_x1 - $core_x0 || $band + 2 * $halo > $core_y1 - $core_y0 } {
  utl::error FLW 972 "macro_place: the SRAM band does not fit the core"
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set y [expr { ($core_y0 + $core_y1 - $band) / 2.0 }]
foreach inst $macros orientation {R0 MX} height $heights {
  if { $inst == "" } {
    break
  }
  set width [expr { [[$inst getMaster] getWidth] / double($units) }]
  set x [expr { ($core_x0 + $core_x1 - $width) / 2.0 }]
  set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
  set y [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # The blockage is a ring, since the macro placer's fit check counts the
  # area under the macro and under a blockage each.
  set box [$inst getBBox]
  set reach [expr { round($halo * $units) }]
  set x0 [expr { [$box xMin] - $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMin]
  odb::dbBlockage_create $block $x0 [$box yMax] $x1 $y1
  odb::dbBlockage_create $block $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] $x1 [$box yMax]
  utl::info FLW 973 "macro_place: [$inst getName] at $x $y $orientation"
  set y [expr { $y + $height + $gap }]
}
