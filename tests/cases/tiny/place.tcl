# ------------------------------------------------------------------
# place.tcl  floorplan, scan replacement and placement of tiny
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(TINY_OUT_DIR)

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $out_dir/tiny.v
link_design tiny

# Floorplan
# The memory stands across the core with 2 um left above and below it,
# so flops sit on both sides and a chain between them must cross it.
initialize_floorplan -die_area {0 0 24 50} -core_area {2 2 22 48} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_memory -location {7.83 4.05} -orientation R0

# ------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
set tie_net     [odb::dbNet_create $block scan_tie_lo]
set tie         [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_lo]
[$tie findITerm L] connect $tie_net

foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN(x[0-9]+_.*)$} [[$inst getMaster] getName] -> edge rest]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF$edge$rest] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
}

# Synchronizers
foreach inst [$block getInsts] {
  if {[string match *_sync.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
check_placement

write_db $out_dir/tiny.odb
write_verilog $out_dir/tiny_placed.v
