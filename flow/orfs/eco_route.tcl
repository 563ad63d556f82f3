# ------------------------------------------------------------------
# eco_route.tcl  routed hold pass's cells routed incrementally
# ------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
write_def $::env(ECO_BEFORE_DEF)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The pass's change list is replayed between the two incremental calls on
# the routed database that the pass read. The global router reroutes only
# nets that change inside that window, so a database edited in an earlier
# session would leave the new nets without guides.
global_route -start_incremental
set ::scanstitch_result $::env(ECO_RESULT)
source $::env(ECO_CHANGES)

# A rewired net keeps the detailed wire of its old pins, which the router
# would extend rather than redo.
set block [ord::get_db_block]
set destroyed 0
foreach name [scanstitch::rewired_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 992 "eco_route: [llength [scanstitch::rewired_nets]] rewired nets, $destroyed wires destroyed"

# A pin that lost its access point in an earlier attempt (DRT-1231) has
# its net's wire destroyed as well, so that the router reaches it afresh.
set access_kinds [dict create]
foreach pin_name [split [env_var_or_empty ECO_ACCESS_PINS]] {
  if {$pin_name eq ""} { continue }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: pin $pin_name of DRT-1231 not found"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::info FLW 993 "eco_route: wire of [$net getName] destroyed for $pin_name"
  dict set access_kinds "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]" 1
}

# The router names only the first such pins it meets, and on the packet
# buffer they were scan-enable pins of one master on net after net, so every
# net on a pin of the same master and name loses its wire too.
set widened 0
if {[dict size $access_kinds]} {
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach iterm [$net getITerms] {
      if {[dict exists $access_kinds "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]} {
        odb::dbWire_destroy [$net getWire]
        incr widened
        break
      }
    }
  }
  utl::info FLW 997 "eco_route: wires of $widened more nets on pins of [join [dict keys $access_kinds] {, }] destroyed"
}
global_route -end_incremental -congestion_report_file $::env(ECO_CONGESTION)

# ------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------
# The flow's own detailed-route settings. The platform's layers come from
# set_routing_layers above, since detailed_route refuses its own layer
# options (DRT-0509).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Antenna repair as the flow's own detailed-route step runs it
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}

# Nets left over a ratio by the rounds: routed afresh and repaired once
# more. A net still over is written to the report and named in a warning,
# and the layout goes on to signoff, whose antenna check judges it (base's
# route leaves none), so that a single net does not cost the whole run.
source $::env(ECO_ANTENNAS_TCL)
eco_antennas_recover $route_args
if {[catch {eco_antennas_left $::env(REPORTS_DIR)/5_eco_antennas.log} message]} {
  utl::warn FLW 996 "$message; the layout goes on to signoff's antenna check"
}

if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

# The last detailed route must end clean: its report lists every
# violation left.
set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set report [read $channel]
close $channel
if {[string trim $report] ne ""} {
  error "eco_route: detailed routing left violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}

write_def $::env(ECO_AFTER_DEF)
write_db $::env(ECO_OUTPUT)
