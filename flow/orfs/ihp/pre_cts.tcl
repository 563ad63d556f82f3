# ------------------------------------------------------------------
# pre_cts.tcl  prepare IHP clock sinks for the tree builder
# ------------------------------------------------------------------
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------
# The tree builder stops (ODB-0370) when it reconnects the clock pin of a
# dont-touch instance, and repair_timing stops (RSZ-3009) when a hold fix
# reaches the data pin of one. The synchronizer flops and the nets between
# their stages therefore lose the flag from here to the end of global-route
# repair, where post_grt.tcl sets it again on the flops.
set cleared 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    incr cleared
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr cleared
  }
}
utl::info FLW 985 "pre_cts: dont-touch cleared on $cleared instances and nets"

# Placement buffered every input port but those whose only loads were
# dont-touch (the resets, into their synchronizers). Each gets its input
# buffer here, legalized by the tree step's detailed placement.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set synchronizer_only 1
  foreach load [$net getITerms] {
    if { ![string match $::env(DONT_TOUCH_PATTERN) [[$load getInst] getName]] } {
      set synchronizer_only 0
    }
  }
  if { !$synchronizer_only } {
    continue
  }
  set box    [$bterm getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "[$bterm getName]_input_buffer"]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  utl::info FLW 986 "pre_cts: input buffer on [$bterm getName]"
}

# The grid's global_connect passed over the synchronizer flops while they
# were dont-touch, and the new buffers need their supplies too.
global_connect

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them
# ahead of the registers and costs hold buffers. Their clock pins are
# disconnected here and hung on the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 987 "pre_cts: [$inst getName] has no connected $::env(SRAM_CLOCK_PIN)"
  }
  lappend ::sram_clock_pins [list [$inst getName] $::env(SRAM_CLOCK_PIN) [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 988 "pre_cts: [llength $::sram_clock_pins] macro clock pins held back from the tree"
