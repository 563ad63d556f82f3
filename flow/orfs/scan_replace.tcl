# ------------------------------------------------------------------
# scan_replace.tcl  swap flops for scan flops, protect synchronizers
# ------------------------------------------------------------------
# scan_replace crashes on ASAP7, so the swap is done here in odb.
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold voltage. SE goes to the scan enable net and SI stays
# unconnected until a stitch connects it. Flops under an instance that
# matches DONT_TOUCH_PATTERN are synchronizer stages: they keep their plain
# master and are marked dont-touch, so no stitch or repair step edits them.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan_replace: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
set swapped   0
set protected 0
set unmapped  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt] } {
    if { [regexp {^DFF} $master] } {
      lappend unmapped "[$inst getName] ($master)"
    }
    continue
  }

  if { [string match $::env(DONT_TOUCH_PATTERN) [$inst getName]] } {
    $inst setDoNotTouch 1
    incr protected
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    lappend unmapped "[$inst getName] ($master)"
    continue
  }

  # swapMaster needs identical pin sets, so the flop is rebuilt in place.
  set name      [$inst getName]
  set transform [$inst getTransform]
  set status    [$inst getPlacementStatus]
  set nets      {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setTransform $transform
  $scan_inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

if { [llength $unmapped] } {
  utl::error FLW 902 "scan_replace: no scan twin for [join $unmapped {, }]"
}
if { $swapped == 0 } {
  utl::error FLW 903 "scan_replace: no flop was swapped"
}
utl::info FLW 904 "scan_replace: $swapped flops swapped, $protected synchronizer flops kept and marked dont-touch"
