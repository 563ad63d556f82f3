# ------------------------------------------------------------------
# eco_extract.tcl  OpenRCX extraction of the routed database
# ------------------------------------------------------------------
read_db $::env(ECO_INPUT)

# The flow's setRC.tcl leaves its own via resistance in the database, and
# the extraction rules hold none, so every cut layer gets the value that
# the technology LEF states, as signoff's extraction sets it. A cut layer
# that the LEF gives no value keeps the database's.
set tech [ord::get_db_tech]
set channel [open $::env(TECH_LEF)]
set layer ""
set stated [dict create]
while {[gets $channel line] >= 0} {
  regsub {#.*$} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s+\S+\s*$} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
            && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    dict set stated [$layer getName] 1
    puts "eco_extract: cut layer [$layer getName] $ohms ohm"
  }
}
close $channel

# Cut layers that the LEF leaves without resistance take the platform's
# values from the flow, layer and ohms in turn.
foreach {name ohms} [expr {[info exists ::env(ECO_CUT_RESISTANCE)] ? $::env(ECO_CUT_RESISTANCE) : ""}] {
  if {[dict exists $stated $name]} { continue }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "eco_extract: cut layer $name not found"
  }
  $layer setResistance $ohms
  puts "eco_extract: cut layer $name $ohms ohm, the platform's"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
