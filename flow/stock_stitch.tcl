# ------------------------------------------------------------------
# stock_stitch.tcl  OpenROAD's own scan stitch on the placed block
# ------------------------------------------------------------------
# Run as: openroad -exit flow/stock_stitch.tcl, with STITCH_SETTINGS naming
# the Tcl file of settings that flow/stage.py writes from the DFT spec.

source $::env(STITCH_SETTINGS)

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $input_odb
read_sdc $functional_sdc

set block [ord::get_db_block]

proc fail { message } {
  utl::error FLW 941 "stock_stitch: $message"
}

proc port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    fail "no port $name"
  }
  return $bterm
}

proc is_buffer { inst } {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# The buffer that a port net feeds or is driven by, or NULL.
proc port_buffer { net direction } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_buffer $inst] && [$iterm getIoType] == $direction } {
      return $inst
    }
  }
  return NULL
}

proc buffer_pin { inst name } {
  return [$inst findITerm $name]
}

# ------------------------------------------------------------------
# Scan flops by clock and edge
# ------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || ![regexp {^SDF([HL])x} $master -> edge] } {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if { [llength $clocks] != 1 } {
    fail "[$inst getName] has [llength $clocks] functional clocks"
  }
  set key "[get_name [lindex $clocks 0]] [expr { $edge == "H" ? "rising" : "falling" }]"
  dict lappend groups $key [$inst getName]
}

if { $method == "execute_dft_plan" } {
  set expected 0
  dict for {key names} $groups {
    set count [llength $names]
    set chains_needed [expr { ($count + $max_length - 1) / $max_length }]
    incr expected $chains_needed
    utl::info FLW 942 "stock_stitch: $key  $count flops  $chains_needed chains"
  }
  if { $expected != [llength $chains] } {
    fail "max_length $max_length gives $expected chains, the DFT spec has [llength $chains]"
  }
} elseif { $method != "equivalent" } {
  fail "unknown method $method"
}

# ------------------------------------------------------------------
# Scan-out hookups
# ------------------------------------------------------------------
# The RTL ties every scan output low, through the output buffer that
# synthesis puts on the port. The tie goes, and the chain's last flop will
# drive the buffer's input, or the port itself where there is no buffer.
set hookups {}
foreach chain $chains {
  lassign $chain name scan_in scan_out
  set bterm    [port $scan_out]
  set port_net [$bterm getNet]
  set buffer   [port_buffer $port_net OUTPUT]
  set reader   [expr { $buffer == "NULL" ? $bterm : [buffer_pin $buffer A] }]
  set tie_net  [$reader getNet]
  set driver   [$tie_net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]] } {
    fail "$scan_out is not tied off"
  }
  $reader disconnect
  set net [odb::dbNet_create $block "${name}_scan_out"]
  $reader connect $net
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  dict set hookups $name [list $buffer $net]
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
set port_count [llength [$block getBTerms]]

if { $method == "execute_dft_plan" } {
  # execute_dft_plan moves every scan enable pin onto one net. The scan
  # replacement has already wired them, and placement has buffered that
  # net, so each pin goes back to its own net afterwards.
  set enable_nets {}
  foreach names [dict values $groups] {
    foreach name $names {
      dict set enable_nets $name [[[$block findInst $name] findITerm SE] getNet]
    }
  }
  set enable_net    [[port $scan_enable] getNet]
  set enable_buffer [port_buffer $enable_net INPUT]
  set enable_driver [expr { $enable_buffer == "NULL" ? $scan_enable : "[$enable_buffer getName]/Y" }]

  set_dft_config \
    -max_length               $max_length \
    -clock_mixing             no_mix \
    -scan_enable_name_pattern $enable_driver \
    -scan_in_name_pattern     $scan_in_pattern \
    -scan_out_name_pattern    $scan_out_pattern
  report_dft_config
  report_dft_plan -verbose
  execute_dft_plan

  dict for {name net} $enable_nets {
    set pin [[$block findInst $name] findITerm SE]
    if { [$pin getNet] != $net } {
      $pin connect $net
    }
  }

  # execute_dft_plan moves each scan-out port onto the last flop's net. The
  # port goes back behind its buffer, and the buffer takes that net.
  foreach chain $chains {
    lassign $chain name scan_in scan_out
    lassign [dict get $hookups $name] buffer net
    if { $buffer != "NULL" } {
      set last_net [[port $scan_out] getNet]
      [port $scan_out] connect [[buffer_pin $buffer Y] getNet]
      [buffer_pin $buffer A] connect $last_net
    }
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
} else {
  source [file join [file dirname [info script]] stock_equivalent.tcl]
}

if { [llength [$block getBTerms]] != $port_count } {
  fail "the stitch created ports"
}

# ------------------------------------------------------------------
# Clean-up and port buffers
# ------------------------------------------------------------------
# Buffers of the old scan enable tree that lost every load go.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![is_buffer $inst] || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# The scan-in ports had no loads when the flow buffered its ports, so each
# gets its input buffer here, next to the port.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
if { $buffer_master == "NULL" } {
  fail "no master $port_buffer_cell"
}
foreach chain $chains {
  lassign $chain name scan_in scan_out
  set bterm    [port $scan_in]
  set port_net [$bterm getNet]
  set box      [$bterm getBBox]
  set buffer   [odb::dbInst_create $block $buffer_master "${name}_scan_in_buffer"]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_scan_in"]
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
}
global_connect

# The stock repair buffers any net that the stitch overloaded before the
# new cells are legalized.
source [file join [file dirname [info script]] orfs layer_rc.tcl]
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Trace and SCANDEF
# ------------------------------------------------------------------
# A chain is followed from its scan-in port to its scan-out port, from
# scan input to scan output, through any buffers that repair or the port
# buffers put on the way.
proc scan_successors { net } {
  set inputs {}
  set ports  {}
  set queue  [list $net]
  while { [llength $queue] } {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend inputs $inst
      } elseif { [is_buffer $inst] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set scandef [open $scandef_file w]
puts $scandef "VERSION 5.8 ;"
puts $scandef "DIVIDERCHAR \"/\" ;"
puts $scandef "BUSBITCHARS \"\[\]\" ;"
puts $scandef "DESIGN [$block getName] ;"
puts $scandef ""
puts $scandef "SCANCHAINS [llength $chains] ;"

set lengths {}
set stitched 0
foreach chain $chains {
  lassign $chain name scan_in scan_out
  set net   [[port $scan_in] getNet]
  set flops {}
  while { 1 } {
    lassign [scan_successors $net] next ports
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      fail "[lindex $flops end] of $name feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if { [llength $flops] > 100000 } {
      fail "$name does not end"
    }
  }
  if { [lsearch -exact $ports $scan_out] < 0 || [llength $flops] == 0 } {
    fail "$name from $scan_in does not reach $scan_out"
  }
  incr stitched [llength $flops]
  lappend lengths [llength $flops]

  puts $scandef "- ${name}_s0"
  puts $scandef "  + PARTITION ${name}_s0"
  puts $scandef "  + START PIN $scan_in"
  puts $scandef "  + ORDERED"
  foreach flop $flops {
    puts $scandef "    $flop ( IN SI ) ( OUT QN )"
  }
  puts $scandef "  + STOP PIN $scan_out ;"
}
puts $scandef "END SCANCHAINS"
puts $scandef ""
puts $scandef "END DESIGN"
close $scandef

set total 0
dict for {key names} $groups {
  incr total [llength $names]
}
if { $stitched != $total } {
  fail "$stitched flops on chains, $total scan flops in the block"
}
utl::info FLW 943 "stock_stitch: [llength $chains] chains, lengths $lengths"

write_db $output_odb
