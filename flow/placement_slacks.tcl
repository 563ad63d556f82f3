# ------------------------------------------------------------------
# placement_slacks.tcl  endpoint setup slacks on placement estimates
# ------------------------------------------------------------------
# Run as: openroad -exit flow/placement_slacks.tcl, with SLACKS_SETTINGS
# naming a Tcl file that sets liberty_files, odb, rc_file, sdc_files and
# slacks_tsv. flow/functional_margin.py writes that file for each corner.

source $::env(SLACKS_SETTINGS)

suppress_message STA 1212
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $odb
source $rc_file

# Clocks stay ideal, as the stitcher times them at plan. The estimate
# follows the SDC because clock nets take their own wire RC.
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------
# One line per endpoint and path group, in the columns of signoff's
# slack lines: side, check, port flag, slack in ns, endpoint, startpoint.
# Every placed instance follows, so that cells added later can be told.
set out [open $slacks_tsv w]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  set pin [$path_end pin]
  puts $out [join [list slack max [$path_end check_role] [$pin is_top_level_port] \
    [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name $pin] \
    [get_full_name [get_property $path_end startpoint]]] "\t"]
}
foreach inst [[ord::get_db_block] getInsts] {
  puts $out [join [list instance [$inst getName]] "\t"]
}
puts $out [join [list worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]] "\t"]
close $out
