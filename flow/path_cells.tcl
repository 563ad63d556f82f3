# ------------------------------------------------------------------
# path_cells.tcl  cells on the extracted worst setup paths
# ------------------------------------------------------------------
# Run as: openroad -exit flow/path_cells.tcl, with CELLS_SETTINGS naming a
# Tcl file that sets liberty_files, odb, sdc_file, spef, endpoints and
# cells_tsv. flow/functional_margin.py writes that file for each corner.

source $::env(CELLS_SETTINGS)

suppress_message STA 1212
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $odb
read_sdc $sdc_file
read_spef $spef

# ------------------------------------------------------------------
# Data path instances
# ------------------------------------------------------------------
# One line per endpoint: the endpoint, then INSTANCE:MASTER of every cell
# on its worst setup path from the startpoint on. The clock path ahead of the
# startpoint is left out, since the tree is built after placement anyway.
set out [open $cells_tsv w]
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    set pin [sta::find_port $endpoint]
  }
  if {$pin eq "NULL"} {
    error "endpoint $endpoint is not in $odb"
  }
  set path_ends [sta::find_timing_paths -to [list $pin] -path_delay max -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "endpoint $endpoint has no setup path"
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set instances {}
  foreach path_pin [[$path_end path] pins] {
    set name [get_full_name $path_pin]
    if {![$path_pin is_top_level_port]} {
      set cell [$path_pin instance]
      set instance "[get_full_name $cell]:[get_property $cell ref_name]"
      if {[lsearch -exact $instances $instance] < 0} {
        lappend instances $instance
      }
    }
    if {$name eq $start} { break }
  }
  puts $out [join [concat [list path $endpoint] $instances] "\t"]
}
puts $out "end"
close $out
