# ------------------------------------------------------------------
# branch_figures.tcl  cells, flops and placement of a database
# ------------------------------------------------------------------
# Run as: openroad -exit flow/branch_figures.tcl, with FIGURES_ODB,
# FIGURES_SDC (the functional constraints), FIGURES_LIBERTY and
# FIGURES_JSON in the environment.

foreach liberty $::env(FIGURES_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(FIGURES_ODB)
read_sdc $::env(FIGURES_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc micron { value } {
  return [format %.3f [expr { $value / double($::units) }]]
}

# Inversions between a clock pin and the first cell that is neither a
# buffer nor an inverter.
proc inversions { iterm } {
  set count 0
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^INV} $master] } {
      incr count
    } elseif { ![regexp {^BUF} $master] } {
      break
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------
set cells     0
set cell_area 0.0
set groups    [dict create]
set items     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($units * $units) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^TAPCELL} $name] } {
    continue
  }
  incr cells
  set box  [$inst getBBox]
  set kind other
  set clock ""
  set edge  ""
  if { [$master isBlock] } {
    set kind macro
  } elseif { [regexp {^(SDF|DFF)([HL])} $name -> flavour liberty_edge] } {
    set kind [expr { $flavour == "SDF" ? "scan" : "plain" }]
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    set clock  [join [lmap item $clocks { get_name $item }] +]
    set parity [expr { ($liberty_edge == "L") ^ ([inversions [$inst findITerm CLK]] % 2) }]
    set edge   [expr { $parity ? "falling" : "rising" }]
    dict incr groups "$kind $clock $edge"
  }
  lappend items [format {{"name": "%s", "kind": "%s", "clock": "%s", "edge": "%s", "box": [%s, %s, %s, %s]}} \
    [string map {\\ \\\\ \" \\\"} [$inst getName]] $kind $clock $edge \
    [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($units * $units) }]
set group_list {}
dict for {key count} $groups {
  lassign $key kind clock edge
  lappend group_list [format {{"kind": "%s", "clock": "%s", "edge": "%s", "count": %d}} $kind $clock $edge $count]
}

set out [open $::env(FIGURES_JSON) w]
puts $out "{"
puts $out "  \"design\": \"[$block getName]\","
puts $out "  \"cells\": $cells,"
puts $out "  \"cell_area_um2\": [format %.1f $cell_area],"
puts $out "  \"core\": \[[micron [$core xMin]], [micron [$core yMin]], [micron [$core xMax]], [micron [$core yMax]]\],"
puts $out "  \"utilization_pct\": [format %.1f [expr { 100.0 * $cell_area / $core_area }]],"
puts $out "  \"flops\": \[\n    [join $group_list ",\n    "]\n  \],"
puts $out "  \"instances\": \[\n    [join $items ",\n    "]\n  \]"
puts $out "}"
close $out
