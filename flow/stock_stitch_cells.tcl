# ------------------------------------------------------------------
# stock_stitch_cells.tcl  OpenROAD's own scan stitch, cells from settings
# ------------------------------------------------------------------
# Run as: openroad -exit flow/stock_stitch_cells.tcl, with STITCH_SETTINGS
# naming the Tcl file of settings that flow/stage.py writes from the DFT
# spec and the block's STITCH_* settings. It follows stock_stitch.tcl, with
# the scan, buffer and tie cells of the block's kit in place of ASAP7's.

source $::env(STITCH_SETTINGS)

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $input_odb
read_sdc $functional_sdc

set block [ord::get_db_block]
lassign $scan_pins clock_pin scan_in_pin scan_enable_pin
lassign $buffer_pins buffer_in buffer_out

proc fail { message } {
  utl::error FLW 961 "stock_stitch: $message"
}

proc port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    fail "no port $name"
  }
  return $bterm
}

proc matches { patterns name } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc is_buffer { inst } {
  return [matches $::buffer_masters [[$inst getMaster] getName]]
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

# The edge of a register's clock pin as its Liberty gives it, before any
# inversion on the clock path.
proc liberty_edge { inst } {
  set pin    [get_pins [$inst getName]/$::clock_pin]
  set vertex [lindex [$pin vertices] 0]
  set edges  [$vertex out_edge_iterator]
  set found  ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "Reg Clk to Q" } {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return [dict get {rise rising fall falling} $found]
}

# ------------------------------------------------------------------
# Scan flops by clock and edge
# ------------------------------------------------------------------
sta::worst_slack_cmd max
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || ![matches $scan_masters $master] } {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/$clock_pin] clocks]
  if { [llength $clocks] != 1 } {
    fail "[$inst getName] has [llength $clocks] functional clocks"
  }
  dict lappend groups "[get_name [lindex $clocks 0]] [liberty_edge $inst]" [$inst getName]
}
if { [dict size $groups] == 0 } {
  fail "no scan flop matches $scan_masters"
}

if { $method == "execute_dft_plan" } {
  # With clock mixing off each group gets ceil(flops / max_length) chains.
  # A spec without max_length takes the smallest that gives its chains.
  set sizes {}
  dict for {key names} $groups {
    lappend sizes [llength $names]
  }
  proc chains_at { sizes length } {
    set needed 0
    foreach size $sizes {
      incr needed [expr { ($size + $length - 1) / $length }]
    }
    return $needed
  }
  if { [dict size $groups] > [llength $chains] } {
    fail "[dict size $groups] clock groups need more chains than the DFT spec's [llength $chains]"
  }
  if { $max_length == 0 } {
    set max_length 1
    while { [chains_at $sizes $max_length] > [llength $chains] } {
      incr max_length
    }
  }
  dict for {key names} $groups {
    set count [llength $names]
    utl::info FLW 962 "stock_stitch: $key  $count flops  [expr { ($count + $max_length - 1) / $max_length }] chains"
  }
  set expected [chains_at $sizes $max_length]
  if { $expected != [llength $chains] } {
    fail "max_length $max_length gives $expected chains, the DFT spec has [llength $chains]"
  }
  utl::info FLW 963 "stock_stitch: max_length $max_length"
} else {
  fail "method $method is served by stock_stitch.tcl only"
}

# ------------------------------------------------------------------
# Scan-out hookups
# ------------------------------------------------------------------
# The RTL ties every scan output low, through the output buffer that
# placement puts on the port. The tie goes, and the chain's last flop will
# drive the buffer's input, or the port itself where there is no buffer.
set hookups {}
foreach chain $chains {
  lassign $chain name scan_in scan_out
  set bterm    [port $scan_out]
  set port_net [$bterm getNet]
  set buffer   [port_buffer $port_net OUTPUT]
  set reader   [expr { $buffer == "NULL" ? $bterm : [$buffer findITerm $buffer_in] }]
  set tie_net  [$reader getNet]
  set driver   [$tie_net getFirstOutput]
  if { $driver == "NULL" || ![matches $tie_masters [[[$driver getInst] getMaster] getName]] } {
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

# execute_dft_plan moves every scan enable pin onto one net. The scan
# replacement has already wired them, and placement has buffered that
# net, so each pin goes back to its own net afterwards.
set enable_nets {}
foreach names [dict values $groups] {
  foreach name $names {
    dict set enable_nets $name [[[$block findInst $name] findITerm $scan_enable_pin] getNet]
  }
}
set enable_net    [[port $scan_enable] getNet]
set enable_buffer [port_buffer $enable_net INPUT]
set enable_driver [expr { $enable_buffer == "NULL" ? $scan_enable : "[$enable_buffer getName]/$buffer_out" }]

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
  set pin [[$block findInst $name] findITerm $scan_enable_pin]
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
    [port $scan_out] connect [[$buffer findITerm $buffer_out] getNet]
    [$buffer findITerm $buffer_in] connect $last_net
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

if { [llength [$block getBTerms]] != $port_count } {
  fail "the stitch created ports"
}

# Placement put no buffer on a scan-out port that only a tie drove. The
# last flop of such a chain gets an output buffer next to the port, so that
# no port meets logic directly.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
if { $buffer_master == "NULL" } {
  fail "no master $port_buffer_cell"
}
foreach chain $chains {
  lassign $chain name scan_in scan_out
  lassign [dict get $hookups $name] buffer net
  if { $buffer != "NULL" } {
    continue
  }
  set bterm  [port $scan_out]
  set last   [$bterm getNet]
  set box    [$bterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_scan_out_buffer"]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_scan_out_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm $buffer_in] connect $last
  [$buffer findITerm $buffer_out] connect $port_net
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
    set net [[$inst findITerm $buffer_out] getNet]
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
  [$buffer findITerm $buffer_in] connect $port_net
  [$buffer findITerm $buffer_out] connect $net
}
global_connect

# The stock repair buffers any net that the stitch overloaded before the
# new cells are legalized.
source $rc_file
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Trace and SCANDEF
# ------------------------------------------------------------------
# A chain is followed from its scan-in port to its scan-out port, from
# scan input to any output of the flop, through any buffers that repair or
# the port buffers put on the way.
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
      if { [[$iterm getMTerm] getName] == $::scan_in_pin && [matches $::scan_masters [[$inst getMaster] getName]] } {
        lappend inputs $inst
      } elseif { [is_buffer $inst] } {
        lappend queue [[$inst findITerm $::buffer_out] getNet]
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
  set nets  [list port [[port $scan_in] getNet]]
  set flops {}
  set links {}
  while { 1 } {
    set next  {}
    set ports {}
    set used  ""
    foreach {output net} $nets {
      if { $net == "NULL" } {
        continue
      }
      lassign [scan_successors $net] found reached
      if { [llength $found] || [lsearch -exact $reached $scan_out] >= 0 } {
        set used $output
      }
      set next  [concat $next $found]
      set ports [concat $ports $reached]
    }
    if { [llength $flops] } {
      lappend links $used
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      fail "[lindex $flops end] of $name feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    lappend flops [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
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
  foreach flop $flops output $links {
    puts $scandef "    $flop ( IN $scan_in_pin ) ( OUT $output )"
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
utl::info FLW 964 "stock_stitch: [llength $chains] chains, lengths $lengths"

write_db $output_odb
