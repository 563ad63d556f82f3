# ------------------------------------------------------------------
# timing_figures.tcl  slack, TNS and violation counts of one view
# ------------------------------------------------------------------
# Run as: openroad -exit flow/timing_figures.tcl, with FIGURES_SETTINGS
# naming a Tcl file that sets liberty_files, odb, spef, sdc_files and
# figures_json. flow/run_figures.py writes that file from a signoff run.

source $::env(FIGURES_SETTINGS)

suppress_message STA 1212
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set fields {}
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  lappend fields [format {"%s_wns_ns": %.6f, "%s_tns_ns": %.6f, "%s_violations": %d} \
    $name [expr { $worst * 1e9 }] $name [expr { $total * 1e9 }] $name $count]
}
set out [open $figures_json w]
puts $out "\{[join $fields {, }]\}"
close $out
