# ------------------------------------------------------------------
# place.tcl  floorplan and placement of the resets block
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set source_dir [file dirname [file normalize [info script]]]
set out_dir $::env(RESETS_OUT_DIR)

# Libraries and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $source_dir/resets.v
link_design resets

# Floorplan
initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# Placement
# Instances go on a coarse grid in name order and are then legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  set x [expr {int((8 + 12 * ($index % 4)) * $dbu)}]
  set y [expr {int((8 + 8 * ($index / 4)) * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
check_placement

write_db $out_dir/resets.odb
