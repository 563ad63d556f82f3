# ------------------------------------------------------------------
# repair_budgets.tcl  port budgets of one corner for the repair session
# ------------------------------------------------------------------
# A scene takes its constraints before it is defined, when no path has an
# arrival yet, so the budgets that follow the tree's mean arrival are
# placed here, in a session of this corner alone as signoff places them,
# and written out with their reference pins.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(BUDGET_CORNER)
define_corners $corner
foreach path $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $path
}
log_cmd read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  log_cmd source $::env(LAYER_PARASITICS_FILE)
} else {
  log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
}

# Placement estimates need the clocks, so the constraints are read first
# with ideal edges and again on the tree once parasitics are in.
set parasitics [dict get {cts -placement grt -global_routing} $::env(REPAIR_STAGE)]
set ::clock_tree_built 0
log_cmd read_sdc $::env(FLOW_SDC_FILE)
log_cmd estimate_parasitics $parasitics
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(RESULTS_DIR)/[format $::env(BUDGET_SDC) $corner]
