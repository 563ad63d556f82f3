# ------------------------------------------------------------------
# pre_cts.tcl  prepare clock sinks for the tree builder
# ------------------------------------------------------------------
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------
# The tree builder stops (ODB-0370) when it reconnects the clock pin of a
# dont-touch instance, and repair_timing stops (RSZ-3009) when a hold fix
# reaches the data pin of one. The synchronizer flops therefore lose the
# flag from here to the end of global-route repair, where post_grt.tcl sets
# it again.
set cleared 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    incr cleared
  }
}
utl::info FLW 922 "pre_cts: dont-touch cleared on $cleared instances"

# Placement buffered every input port but those whose only loads were
# dont-touch (the resets, into their synchronizers). Each gets its input
# buffer here, legalized by the tree step's detailed placement.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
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
  [$buffer findITerm Y] connect $buffered
  utl::info FLW 923 "pre_cts: input buffer on [$bterm getName]"
}

# The grid's global_connect passed over the synchronizer flops while they
# were dont-touch, and the new buffers need their supplies too.
global_connect

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the registers and costs many hold buffers. Their clock
# pins are disconnected here and hung on the register tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "CLOCK" && [[$iterm getMTerm] getName] != "clk" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "pre_cts: [llength $::sram_clock_pins] macro clock pins held back from the tree"
