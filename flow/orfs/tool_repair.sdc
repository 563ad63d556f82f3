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

# The stitcher repairs the scan links itself in this variant, so the stock
# repair is kept off every scan input and lockup latch data pin. Case
# analysis on scan_en would not serve, since the scan flops' SI checks
# carry no condition on SE.
set_false_path -to $scan_inputs

# ------------------------------------------------------------------
# Shift clocks
# ------------------------------------------------------------------
# The shift clock port's own clock and the generated clocks with its
# waveform, its copies through the clock muxes.
set shift_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $::env(SCAN_SHIFT_PORT)} {
      set shift_clock $clock
    }
  }
}
if {$shift_clock eq ""} {
  error "tool_repair.sdc: no clock on the shift clock port $::env(SCAN_SHIFT_PORT)"
}
set shift_clocks [list $shift_clock]
foreach clock [all_clocks] {
  if {$clock ne $shift_clock && [$clock is_generated]
      && [$clock period] == [$shift_clock period] && [$clock waveform] eq [$shift_clock waveform]} {
    lappend shift_clocks $clock
  }
}

# The repair is kept off every path between shift clocks. Repairing the
# shift paths into the scan flops' data pins strings hold buffers on flop
# outputs, and a scan input that shares such a net is carried behind them.
# The exception names clocks rather than those pins, because one that lists
# every data pin makes each timing tag carry the list, which stalled
# post-tree repair on the full block for over half an hour. Shift paths into
# storage that captures while shifting (synchronizers, SRAM inputs) go
# unrepaired with them, and only signoff's shift mode judges those.
set_false_path -from $shift_clocks -to $shift_clocks

puts "tool_repair.sdc: [llength $scan_inputs] scan inputs left to the stitcher,\
  paths among [llength $shift_clocks] shift clocks left unrepaired"
