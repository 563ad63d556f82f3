# ------------------------------------------------------------------
# tool_hold_route.tcl  hold-pass cells onto the global routes
# ------------------------------------------------------------------
read_db $::env(HOLD_INPUT)

# The hold pass's change list is replayed between the two incremental
# calls, so the router sees each net that the pass created or rewired and
# routes those alone. The rest keep the routes of the global-route stage.
global_route -start_incremental
set ::scanstitch_result $::env(HOLD_RESULT)
source $::env(HOLD_CHANGES)
global_route -end_incremental -congestion_report_file $::env(HOLD_CONGESTION)

write_guides $::env(HOLD_GUIDES)
write_db $::env(HOLD_OUTPUT)
