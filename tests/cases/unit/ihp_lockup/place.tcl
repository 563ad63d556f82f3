# ------------------------------------------------------------------
# place.tcl  floorplan and placement of the IHP lockup case
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set here     [file dirname [file normalize [info script]]]

# Libraries and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog $here/mini_ihp.v
link_design mini_ihp

# Floorplan
initialize_floorplan -die_area {0 0 60 60} -core_area {10 10 50 50} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# Placement
# Five cells are too few for the global placer, so every cell starts at the
# core's centre and the detailed placer spreads them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  $inst setLocation [expr {30 * $dbu}] [expr {30 * $dbu}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

write_db $::env(IHP_LOCKUP_DB)
