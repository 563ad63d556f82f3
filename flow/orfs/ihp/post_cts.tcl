# ------------------------------------------------------------------
# post_cts.tcl  IHP SRAM clocks onto the tree, constraints after it
# ------------------------------------------------------------------
set block [ord::get_db_block]

proc buffered_nets { root } {
  set found {}
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Long clock wires
# ------------------------------------------------------------------
# The tree builder hangs a few registers on a branch net hundreds of um
# from its buffer, which gave them 0.20 ns of clock slew at the typical
# corner against signoff's 0.15. The stock clock-net repair buffers every
# clock wire longer than 200 um.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 200
detailed_placement

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# Each macro clock pin joins the leaf net whose nearest register is
# closest to it, so the macro is clocked with the registers around it.
# Liberty allows a fanout of 8, so a leaf that drives 8 already is passed
# over.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set best_net  NULL
  set best_dist -1
  foreach net [buffered_nets [$block findNet $root_name]] {
    set loads 0
    foreach pin [$net getITerms] {
      incr loads [$pin isInputSignal]
    }
    if { $loads >= 8 } {
      continue
    }
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^sg13g2_s?dfrbp} [[$sink getMaster] getName]] } {
        continue
      }
      lassign [$sink getLocation] x y
      set dist [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_dist < 0 || $dist < $best_dist } {
        set best_dist $dist
        set best_net  $net
      }
    }
  }
  if { $best_net == "NULL" } {
    utl::error FLW 989 "post_cts: no register leaf under $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best_net
  utl::info FLW 990 "post_cts: $inst_name/$pin_name on [$best_net getName]"
}

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------
# Port budgets count from the built tree's mean arrival, so the
# constraints are read again for the SDC that this stage writes. Repair
# runs after this stage, in scene_repair.tcl.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
