# ------------------------------------------------------------------
# scene_repair.tcl  stock timing repair with one mode per corner
# ------------------------------------------------------------------
# OpenSTA keeps one set of generated-clock source paths for each mode.
# With both corners in one mode, the divided clock takes the slow corner's
# latency up to its divider at the fast corner too, and hold repair chases
# misses that no single-corner analysis has. Each corner therefore gets a
# scene with a mode of its own, reading the same constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set stage $::env(REPAIR_STAGE)
set sdc   $::env(FLOW_SDC_FILE)

# ------------------------------------------------------------------
# Design and scenes
# ------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $path
  }
}
log_cmd read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)

# A budget placed at the tree's mean arrival cannot be replaced, so the
# first read takes ideal edges and the one after parasitics the tree.
set ::clock_tree_built 0
foreach corner $::env(CORNERS) {
  log_cmd read_sdc -mode $corner $sdc
  log_cmd define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
}

if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  log_cmd source $::env(LAYER_PARASITICS_FILE)
} else {
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets sit at the built tree's mean arrival, which needs wire
# delay, so the constraints are read again once parasitics are in.
proc read_constraints { parasitics } {
  log_cmd estimate_parasitics $parasitics
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    log_cmd read_sdc -mode $corner $::sdc
    set_mode $corner
    set_propagated_clock [all_clocks]
  }
  log_cmd estimate_parasitics $parasitics
}

# ------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------
# post_grt.tcl marks them dont-touch at the end of the route step, and
# repair stops on a dont-touch data pin (RSZ-3009), so the flag is lifted
# for this repair and set again after it.
set block [ord::get_db_block]
set lifted {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match $::env(DONT_TOUCH_PATTERN) [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend lifted $inst
  }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
if { $stage eq "cts" } {
  read_constraints -placement
  repair_timing_helper
  log_cmd detailed_placement
  check_placement -verbose
} elseif { $stage eq "grt" } {
  read_constraints -global_routing
  repair_design_helper
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  log_cmd estimate_parasitics -global_routing
  repair_timing_helper

  # Timing repair clones and resizes drivers after the design repair, and
  # left the scan enable tree of the full block at 383 ps of slew against
  # 320 on global-route parasitics, which extraction raised to 471 (1.23
  # times). The design repair therefore runs again, with a 30% margin.
  set ::env(SLEW_MARGIN) 30
  repair_design_helper
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  check_placement -verbose
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  error "scene_repair: unknown stage $stage"
}

foreach inst $lifted {
  $inst setDoNotTouch 1
}
utl::info FLW 961 "scene_repair: $stage repair done in scenes [get_scenes]"

orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
