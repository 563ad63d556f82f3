# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks onto the tree, constraints after it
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
      if { ![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]] } {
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
# SRAM clock pins
# ------------------------------------------------------------------
# Each macro clock pin joins the leaf net whose nearest register is
# closest to it, so the macro is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set best_net  NULL
  set best_dist -1
  foreach net [buffered_nets [$block findNet $root_name]] {
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^(SDF|DFF)} [[$sink getMaster] getName]] } {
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
    utl::error FLW 931 "post_cts: no register leaf under $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best_net
  utl::info FLW 932 "post_cts: $inst_name/$pin_name on [$best_net getName]"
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
