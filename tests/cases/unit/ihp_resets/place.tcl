# ------------------------------------------------------------------
# place.tcl  floorplan and placement of the IHP reset case
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set here     [file dirname [file normalize [info script]]]
set out_dir  $::env(CASE_OUT_DIR)

# Libraries and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $here/resets.v
link_design resets

# Floorplan
initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site CoreSite
source $platform/make_tracks.tcl

# Placement
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.4
detailed_placement
check_placement

write_db $out_dir/resets.odb
