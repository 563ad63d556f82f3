# ------------------------------------------------------------------
# scene_repair.tcl  stock timing repair with one mode per corner
# ------------------------------------------------------------------
# Each corner gets a scene and a mode of its own (scenes.tcl), so that the
# divided clock takes each corner's own latency.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] scenes.tcl]

set stage $::env(REPAIR_STAGE)

# ------------------------------------------------------------------
# Design and scenes
# ------------------------------------------------------------------
set libraries {}
foreach corner $::env(CORNERS) {
  dict set libraries $corner $::env([string toupper $corner]_LIB_FILES)
}
read_scenes $::env(CORNERS) $libraries
log_cmd read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)

# A mode takes its constraints only before its scene is defined, so each
# reads its corner's budgets (repair_budgets.tcl) with every clock
# propagated.
set constraints {}
foreach corner $::env(CORNERS) {
  dict set constraints $corner [list $::env(RESULTS_DIR)/[format $::env(BUDGET_SDC) $corner] \
    [file join [file dirname [info script]] propagated.sdc]]
}
define_scenes $::env(CORNERS) $libraries $constraints

if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  log_cmd source $::env(LAYER_PARASITICS_FILE)
} else {
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)

# The block's dont-use list bars every xp cell, the HB delay cells among
# them. With each corner's own latency, post-tree hold repair of the
# reduced block met its 15 ps margin at 419 endpoints with 1,002 BUFx2
# cells (+4.6% area), or with 550 cells (+3.5%) once the delay cells were
# offered. At the same rate the full block would need about 8,000 BUFx2,
# near the repair's buffer limit (RSZ-0060, a fifth of the instances), so
# the delay cells are offered here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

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
  log_cmd estimate_parasitics -placement
  repair_timing_helper
  log_cmd detailed_placement
  check_placement -verbose
} elseif { $stage eq "grt" } {
  log_cmd estimate_parasitics -global_routing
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
