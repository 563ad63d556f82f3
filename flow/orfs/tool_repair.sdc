# ------------------------------------------------------------------
# tool_repair.sdc  repair constraints of the tool variant
# ------------------------------------------------------------------
# The block's flow SDC, with both modes, as base repairs with it.
foreach file $::env(SCAN_REPAIR_SDC) {
  source $file
}

# ------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------
set scan_inputs {}
foreach {masters clock_pin scan_pin enable_pin} $::env(SCAN_CELL_PINS) {
  set cells [get_cells -quiet -filter "ref_name =~ $masters" *]
  if {[llength $cells]} {
    set scan_inputs [concat $scan_inputs [get_pins -of_objects $cells -filter "name == $scan_pin"]]
  }
}
foreach {instances pin_name} $::env(SCAN_LOCKUP_PINS) {
  set cells [get_cells -quiet $instances]
  if {[llength $cells]} {
    set scan_inputs [concat $scan_inputs [get_pins -of_objects $cells -filter "name == $pin_name"]]
  }
}
if {[llength $scan_inputs] == 0} {
  error "tool_repair.sdc: no scan input matches SCAN_CELL_PINS or SCAN_LOCKUP_PINS"
}
set scan_outputs [get_ports $::env(SCAN_OUT_PORTS)]
if {[llength $scan_outputs] != [llength $::env(SCAN_OUT_PORTS)]} {
  error "tool_repair.sdc: SCAN_OUT_PORTS names a port that does not exist"
}

# The stitcher repairs the scan links itself in this variant, so the stock
# repair is kept off every scan input, lockup latch data pin and scan-out
# port, whose last hop may carry the stitcher's dont-touch cells. Case
# analysis on scan_en would not serve, since the scan flops' SI checks
# carry no condition on SE. Every other shift path, into synchronizers,
# SRAM inputs and data pins, is repaired as in base. The exception names
# its pins with -to alone, because one with -from clocks makes every timing
# tag carry the pin list, which stalled post-tree repair on the full block.
set_false_path -to $scan_inputs
set_false_path -to $scan_outputs

puts "tool_repair.sdc: [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan-out ports\
  left to the stitcher"
