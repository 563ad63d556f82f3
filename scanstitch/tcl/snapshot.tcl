# ------------------------------------------------------------------
# snapshot.tcl  placed database to scanstitch snapshot JSON
# ------------------------------------------------------------------

package require json

set job [json::json2dict [read [set channel [open $::env(SCANSTITCH_JOB)]]]]
close $channel

read_db [dict get $job db]
foreach path [dict get $job liberty] {
  read_liberty $path
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# JSON output
# ------------------------------------------------------------------

proc json_string {text} {
  if {$text eq ""} { return null }
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "\"$key\": $value"
  }
  return "\{[join $fields {, }]\}"
}

proc json_bool {flag} {
  return [expr {$flag ? "true" : "false"}]
}

proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_json {rect} {
  return [json_list [list [microns [$rect xMin]] [microns [$rect yMin]] \
                          [microns [$rect xMax]] [microns [$rect yMax]]]]
}

proc centre_json {rect} {
  return [json_list [list [microns [expr {([$rect xMin] + [$rect xMax]) / 2.0}]] \
                          [microns [expr {([$rect yMin] + [$rect yMax]) / 2.0}]]]]
}

proc net_json {net} {
  if {$net eq "NULL" || $net eq ""} { return null }
  return [json_string [$net getName]]
}

# Ports are written with plain bus brackets, as the DFT spec names them.
proc port_name {bterm} {
  return [string map {\\ ""} [$bterm getName]]
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $bterm
}

# ------------------------------------------------------------------
# Liberty roles of a master
# ------------------------------------------------------------------

# OpenSTA keeps no clock-gate flag that Tcl can read, so the
# clock_gating_integrated_cell groups are taken from the Liberty text.
set clock_gate_pins [dict create]
foreach path [dict get $job liberty] {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text "\n[read $channel]"
  close $channel
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set k 0} {$k < $count} {incr k} {
    set header [lindex $starts [expr {2 * $k}]]
    set name_at [lindex $starts [expr {2 * $k + 1}]]
    set first [lindex $header 1]
    if {$k + 1 < $count} {
      set last [lindex [lindex $starts [expr {2 * $k + 2}]] 0]
    } else {
      set last [string length $text]
    }
    set body [string range $text $first $last]
    if {![regexp {clock_gating_integrated_cell\s*:} $body]} { continue }
    set cell [string range $text {*}$name_at]
    set roles [dict create]
    foreach {match pin role} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\}]*?clock_gate_(clock|enable|test|out)_pin\s*:\s*true} $body] {
      dict set roles $role $pin
    }
    dict set clock_gate_pins $cell $roles
  }
}

set master_roles [dict create]

proc master_role {master_name} {
  if {[dict exists $::master_roles $master_name]} {
    return [dict get $::master_roles $master_name]
  }
  set role [dict create kind none]
  set cell [sta::find_liberty_cell $master_name]
  if {$cell ne "NULL"} {
    if {[$cell is_buffer]} {
      dict set role kind buffer
    } elseif {[$cell is_inverter]} {
      dict set role kind inverter
    } elseif {[dict exists $::clock_gate_pins $master_name]} {
      dict set role kind clock_gate
      dict set role gate [dict get $::clock_gate_pins $master_name]
    }
    set checked {}
    set async {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      set arc [lindex [$arc_set timing_arcs] 0]
      switch -- [$arc_set role] {
        "Reg Clk to Q" {
          if {[dict get $role kind] eq "none"} {
            dict set role kind flop
            dict set role clock $from
            dict set role edge [expr {[$arc from_edge_name] eq "rise" ? "rising" : "falling"}]
          }
        }
        "Latch En to Q" {
          if {[dict get $role kind] eq "none"} {
            dict set role kind latch
            dict set role clock $from
            dict set role edge [expr {[$arc from_edge_name] eq "rise" ? "rising" : "falling"}]
          }
        }
        "Latch D to Q" {
          dict set role latch_data $from
        }
        "Reg Set/Clr" {
          lappend async $from
        }
        "setup" {
          lappend checked $to
        }
      }
    }
    dict set role checked [lsort -unique $checked]
    dict set role async [lsort -unique $async]
    set inputs 0
    set tie ""
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set direction [sta::liberty_port_direction $port]
      if {$direction eq "input"} {
        incr inputs
      } elseif {$direction eq "output"} {
        set tie [$port function]
      }
    }
    $iterator finish
    if {$inputs == 0 && ($tie eq "0" || $tie eq "1")} {
      dict set role kind tie
      dict set role value $tie
    }
  }
  dict set ::master_roles $master_name $role
  return $role
}

proc inst_role {inst} {
  return [master_role [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$mterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port $bterm] }
  }
  if {[llength $drivers] != 1} { return {} }
  return [lindex $drivers 0]
}

# The driver of a net as an end point of the change list, or null.
proc driver_json {net} {
  if {$net eq "NULL" || $net eq ""} { return null }
  set driver [net_driver $net]
  if {$driver eq {}} { return null }
  lassign $driver type term
  if {$type eq "port"} {
    return [json_list [list [json_string port] [json_string [port_name $term]]]]
  }
  return [json_list [list [json_string [[$term getInst] getName]] [json_string [[$term getMTerm] getName]]]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# ------------------------------------------------------------------
# Clock trace
# ------------------------------------------------------------------

set trace_cache [dict create]

proc trace_clock {net} {
  if {$net eq "NULL"} {
    return [dict create root "" inversions 0 gates {}]
  }
  set start [$net getName]
  if {[dict exists $::trace_cache $start]} {
    return [dict get $::trace_cache $start]
  }
  set inversions 0
  set gates {}
  set root ""
  set seen {}
  while {$net ne "NULL" && [llength $seen] < 200} {
    if {[$net getName] in $seen} { break }
    lappend seen [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    lassign $driver type term
    if {$type eq "port"} {
      set root "port:[port_name $term]"
      break
    }
    set inst [$term getInst]
    set role [inst_role $inst]
    set kind [dict get $role kind]
    set next ""
    if {$kind in {buffer inverter}} {
      set inputs [signal_iterms $inst INPUT]
      if {[llength $inputs] == 1} { set next [lindex $inputs 0] }
      if {$kind eq "inverter"} { incr inversions }
    } elseif {$kind eq "clock_gate" && [dict exists $role gate out] && [dict exists $role gate clock]
              && [[$term getMTerm] getName] eq [dict get $role gate out]} {
      lappend gates [$inst getName]
      set next [$inst findITerm [dict get $role gate clock]]
    }
    if {$next eq ""} {
      set root "[$inst getName]/[[$term getMTerm] getName]"
      break
    }
    set net [$next getNet]
  }
  set result [dict create root $root inversions $inversions gates $gates]
  dict set ::trace_cache $start $result
  return $result
}

# ------------------------------------------------------------------
# Scan cell mapping
# ------------------------------------------------------------------

proc scan_cell {master_name} {
  foreach cell [dict get $::job scan_cells] {
    if {[string match [dict get $cell masters] $master_name]} { return $cell }
  }
  return {}
}

proc iterm_net {inst pin} {
  if {$pin eq ""} { return NULL }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

proc is_scan_input {iterm} {
  set cell [scan_cell [[[$iterm getInst] getMaster] getName]]
  return [expr {$cell ne {} && [[$iterm getMTerm] getName] eq [dict get $cell scan_in]}]
}

set chain_out_ports {}
foreach chain [dict get $job chains] {
  lappend chain_out_ports [dict get $chain scan_out]
}

# Scan inputs, the scan-out ports and the tool's own cells are scan
# loads; everything else on a scan output net is functional.
proc functional_loads {net} {
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach iterm [net_loads $net] {
    if {[is_scan_input $iterm]} { continue }
    set name [[$iterm getInst] getName]
    if {[string match scanstitch_* $name]} { continue }
    lappend loads [json_list [list [json_string $name] [json_string [[$iterm getMTerm] getName]]]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    if {[port_name $bterm] in $::chain_out_ports} { continue }
    lappend loads [json_string [port_name $bterm]]
  }
  return [lsort $loads]
}

proc async_value {net} {
  if {$net eq "NULL"} { return null }
  set driver [net_driver $net]
  if {$driver ne "" && [lindex $driver 0] eq "iterm"} {
    set role [inst_role [[lindex $driver 1] getInst]]
    if {[dict get $role kind] eq "tie"} {
      return [json_string "1'b[dict get $role value]"]
    }
  }
  return [json_string [$net getName]]
}

# ------------------------------------------------------------------
# Sequential instances and clock gates
# ------------------------------------------------------------------

proc by_name {objects} {
  set pairs {}
  foreach object $objects {
    lappend pairs [list [$object getName] $object]
  }
  set sorted {}
  foreach pair [lsort -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# ------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------

# A register whose output reaches a clock root through logic (a divider
# feeding the test clock mux) moves its clock when its scan load changes.
# The search runs back from each root cell over combinational cells only.
proc clock_sources {insts} {
  set roots [dict create]
  foreach inst $insts {
    if {[[$inst getMaster] isBlock]} { continue }
    set role [inst_role $inst]
    if {[dict get $role kind] ni {flop latch}} { continue }
    set root [dict get [trace_clock [iterm_net $inst [dict get $role clock]]] root]
    if {$root eq "" || [string match port:* $root]} { continue }
    dict set roots [regsub {/[^/]*$} $root ""] 1
  }

  set sources [dict create]
  set seen [dict create]
  set queue {}
  foreach name [dict keys $roots] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { lappend queue [list $inst 0] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst depth
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    if {[dict get [inst_role $inst] kind] in {flop latch}} {
      dict set sources [$inst getName] 1
      continue
    }
    if {$depth >= 8 || [[$inst getMaster] isBlock]} { continue }

    # Only a clock gate's clock input carries the edge; its enable does not.
    set inputs [signal_iterms $inst INPUT]
    set role [inst_role $inst]
    if {[dict get $role kind] eq "clock_gate" && [dict exists $role gate clock]} {
      set inputs [list [$inst findITerm [dict get $role gate clock]]]
    }
    foreach iterm $inputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set driver [net_driver $net]
      if {$driver eq {} || [lindex $driver 0] eq "port"} { continue }
      lappend queue [list [[lindex $driver 1] getInst] [expr {$depth + 1}]]
    }
  }
  return $sources
}

set insts [by_name [$block getInsts]]
set clock_source_insts [clock_sources $insts]

# ------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------

proc sta_pin {inst pin} {
  if {$pin eq ""} { return NULL }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} { return NULL }
  return [$sta_inst find_pin $pin]
}

# Test mode goes on its port and scan enable on the scan flops' own
# pins. Scan enable stays off its port, so that the test pins of clock
# gates stay free and a clock gate passes both edges.
set ports [dict get $job ports]
set test_port [find_port [dict get $ports test_mode]]
if {$test_port ne "NULL"} {
  set_case_analysis 1 [get_ports [port_name $test_port]]
}
set enable_pins {}
foreach inst $insts {
  if {[[$inst getMaster] isBlock] || [string match scanstitch_* [$inst getName]]} { continue }
  if {[dict get [inst_role $inst] kind] ne "flop"} { continue }
  set cell [scan_cell [[$inst getMaster] getName]]
  if {$cell eq {}} { continue }
  set pin [sta_pin $inst [dict get $cell scan_enable]]
  if {$pin ne "NULL"} { lappend enable_pins $pin }
}
if {[llength $enable_pins]} {
  set_case_analysis 1 $enable_pins
}

set shift_reach 0
set shift_port [find_port [dict get $ports shift_clock]]
if {$shift_port ne "NULL"} {
  set period [expr {[dict get $job shift_period_ns] * 1e-9 / [sta::unit_scale time]}]
  create_clock -name scanstitch_shift -period $period \
    [get_ports [port_name $shift_port]]
  sta::find_timing_cmd 0
  set shift_reach 1
}

proc shift_clock_reaches {inst pin} {
  if {!$::shift_reach} { return 0 }
  set sta_pin [sta_pin $inst $pin]
  if {$sta_pin eq "NULL"} { return 0 }
  foreach vertex [$sta_pin vertices] {
    foreach edge {rise fall} {
      if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} { return 1 }
    }
  }
  return 0
}

# The timer's constant at a set or reset pin in shift mode, through any
# logic from test mode and the tie cells, or null.
proc async_case {inst pin} {
  set sta_pin [sta_pin $inst $pin]
  if {$sta_pin eq "NULL"} { return null }
  set value [sta::pin_sim_logic_value $sta_pin]
  if {$value eq "0" || $value eq "1"} { return $value }
  return null
}

set sequential {}
set clock_gates {}
set macros {}
set tool_insts {}
set scan_in_nets {}

# Cells that the tool added are not design sequentials: they are listed
# with the other cells on scan paths further down.
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match scanstitch_* [$inst getName]]} {
    lappend tool_insts $inst
    continue
  }
  set role [inst_role $inst]
  set kind [dict get $role kind]
  if {$kind eq "clock_gate"} {
    set gate [dict get $role gate]
    set pins {}
    foreach {key role_name} {clock_in_net clock clock_out_net out test_enable_net test} {
      set net NULL
      if {[dict exists $gate $role_name]} { set net [iterm_net $inst [dict get $gate $role_name]] }
      lappend pins $key [net_json $net]
    }
    lappend clock_gates [json_object [concat \
      [list name [json_string [$inst getName]] master [json_string [$master getName]] \
            location [centre_json [$inst getBBox]]] $pins]]
    continue
  }
  if {$kind ni {flop latch}} { continue }

  set cell [scan_cell [$master getName]]
  set clock_pin [dict get $role clock]
  set data_pin ""
  set scan_pins {scan_in "" scan_enable "" scan_out ""}
  set inverting false
  if {$cell ne {}} {
    set clock_pin [dict get $cell clock]
    set scan_pins [list scan_in [dict get $cell scan_in] scan_enable [dict get $cell scan_enable] \
                        scan_out [dict get $cell scan_out]]
    set inverting [json_bool [dict get $cell inverting]]
  }
  if {$kind eq "latch" && [dict exists $role latch_data]} {
    set data_pin [dict get $role latch_data]
  } else {
    foreach pin [dict get $role checked] {
      if {$pin ni [list [dict get $scan_pins scan_in] [dict get $scan_pins scan_enable]]} {
        set data_pin $pin
        break
      }
    }
  }

  set scan_in [dict get $scan_pins scan_in]
  set scan_enable [dict get $scan_pins scan_enable]
  set scan_out [dict get $scan_pins scan_out]
  set locations {}
  foreach pin [list $scan_in $scan_out] {
    if {$pin eq ""} { continue }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend locations $pin [centre_json [$iterm getBBox]]
    }
  }

  set clock_net [iterm_net $inst $clock_pin]
  set trace [trace_clock $clock_net]
  set inversions [dict get $trace inversions]
  set edge [dict get $role edge]
  if {$inversions % 2} {
    set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
  }
  set gate_names {}
  foreach gate [dict get $trace gates] { lappend gate_names [json_string $gate] }
  set async {}
  set constants {}
  foreach pin [dict get $role async] {
    lappend async $pin [async_value [iterm_net $inst $pin]]
    lappend constants $pin [async_case $inst $pin]
  }
  set scan_out_net [iterm_net $inst $scan_out]
  set scan_in_net [iterm_net $inst $scan_in]
  if {$scan_in_net ne "NULL"} { lappend scan_in_nets $scan_in_net }

  lappend sequential [json_object [list \
    name               [json_string [$inst getName]] \
    master             [json_string [$master getName]] \
    location           [centre_json [$inst getBBox]] \
    placed             [json_bool [$inst isPlaced]] \
    dont_touch         [json_bool [$inst isDoNotTouch]] \
    kind               [json_string $kind] \
    pins               [json_object [list clock [json_string $clock_pin] scan_in [json_string $scan_in] \
                                          scan_enable [json_string $scan_enable] \
                                          scan_out [json_string $scan_out] data [json_string $data_pin]]] \
    pin_locations      [json_object $locations] \
    scan_in_net        [net_json $scan_in_net] \
    scan_in_driver     [driver_json $scan_in_net] \
    scan_enable_net    [net_json [iterm_net $inst $scan_enable]] \
    scan_out_net       [net_json $scan_out_net] \
    scan_out_loads     [json_list [functional_loads $scan_out_net]] \
    scan_out_inverting $inverting \
    clock_net          [net_json $clock_net] \
    clock_root         [json_string [dict get $trace root]] \
    liberty_edge       [json_string [dict get $role edge]] \
    inversions         $inversions \
    edge               [json_string $edge] \
    clock_gates        [json_list $gate_names] \
    async_pins         [json_object $async] \
    async_case         [json_object $constants] \
    shift_clock        [json_bool [shift_clock_reaches $inst $clock_pin]] \
    clock_source       [json_bool [dict exists $clock_source_insts [$inst getName]]]]]
}

# ------------------------------------------------------------------
# Ports and chain hookups
# ------------------------------------------------------------------

set port_items {}
foreach bterm [by_name [$block getBTerms]] {
  set location null
  if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} {
    set location [centre_json [$bterm getBBox]]
  }
  lappend port_items [json_object [list \
    name      [json_string [port_name $bterm]] \
    direction [json_string [string tolower [$bterm getIoType]]] \
    location  $location \
    net       [net_json [$bterm getNet]]]]
}

# An input port's hookup is the output of its input buffer when the
# buffer is its only load.
proc input_hookup {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return NULL }
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[dict get [inst_role $inst] kind] eq "buffer" && ![string match scanstitch_* [$inst getName]]} {
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        return [[lindex $outputs 0] getNet]
      }
    }
  }
  return $net
}

proc port_location {bterm} {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { return null }
  return [centre_json [$bterm getBBox]]
}

# A missing or misdirected port keeps its hookup with null fields, so
# that the Python side reports it against the DFT spec.
set chain_items {}
set scan_out_hookups {}
foreach chain [dict get $job chains] {
  set scan_in [json_object [list port [json_string [dict get $chain scan_in]] net null location null \
                                 buffered false]]
  set bterm [find_port [dict get $chain scan_in]]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
    set hookup [input_hookup $bterm]
    set scan_in [json_object [list port [json_string [port_name $bterm]] \
                                   net [net_json $hookup] \
                                   location [port_location $bterm] \
                                   buffered [json_bool [expr {$hookup ne "NULL" && $hookup ne [$bterm getNet]}]]]]
  }
  set scan_out [json_object [list port [json_string [dict get $chain scan_out]] location null \
                                  pin null tie null net null driver null]]
  set bterm [find_port [dict get $chain scan_out]]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set net [$bterm getNet]
    set pin null
    set tie null
    set driver {}
    if {$net ne "NULL"} { set driver [net_driver $net] }
    if {$driver ne {} && [lindex $driver 0] eq "iterm"} {
      set inst [[lindex $driver 1] getInst]
      set inputs [signal_iterms $inst INPUT]
      if {[dict get [inst_role $inst] kind] eq "buffer" && [llength $inputs] == 1
          && [llength [net_loads $net]] == 0 && ![string match scanstitch_* [$inst getName]]} {
        set input [lindex $inputs 0]
        set pin [json_list [list [json_string [$inst getName]] [json_string [[$input getMTerm] getName]]]]
        set net [$input getNet]
        set driver {}
        if {$net ne "NULL"} { set driver [net_driver $net] }
      }
    }
    if {$driver ne {} && [lindex $driver 0] eq "iterm"} {
      set tie_iterm [lindex $driver 1]
      if {[dict get [inst_role [$tie_iterm getInst]] kind] eq "tie"} {
        set tie [json_list [list [json_string [[$tie_iterm getInst] getName]] \
                                 [json_string [[$tie_iterm getMTerm] getName]]]]
      }
    }
    set scan_out [json_object [list port [json_string [port_name $bterm]] \
                                    location [port_location $bterm] \
                                    pin $pin tie $tie net [net_json $net] driver [driver_json $net]]]
    lappend scan_out_hookups $net
  }
  lappend chain_items [json_object [list name [json_string [dict get $chain name]] \
                                         scan_in $scan_in scan_out $scan_out]]
}

set scan_enable [json_object [list port [json_string [dict get $ports scan_enable]] net null]]
set bterm [find_port [dict get $ports scan_enable]]
if {$bterm ne "NULL"} {
  set scan_enable [json_object [list port [json_string [port_name $bterm]] \
                                     net [net_json [input_hookup $bterm]]]]
}

# ------------------------------------------------------------------
# Cells on scan paths
# ------------------------------------------------------------------

# The tool's own cells, and every buffer between them and the scan
# inputs or scan-out hookups, which the flow's repair may have added,
# so that a later stage can follow a scan link through them. Buffers
# of the scan ports themselves are hookups, not path cells.
set port_buffers {}
foreach chain [dict get $job chains] {
  set bterm [find_port [dict get $chain scan_in]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [input_hookup $bterm] ne [$bterm getNet]} {
    set driver [net_driver [input_hookup $bterm]]
    if {$driver ne {}} { lappend port_buffers [[lindex $driver 1] getInst] }
  }
}

set frontier $scan_in_nets
foreach inst $tool_insts {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
foreach hookup $scan_out_hookups {
  if {$hookup ne "NULL"} { lappend frontier $hookup }
}

set path_insts [dict create]
foreach inst $tool_insts {
  dict set path_insts [$inst getName] [list $inst true]
}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  set driver [net_driver $net]
  if {$driver eq {} || [lindex $driver 0] ne "iterm"} { continue }
  set inst [[lindex $driver 1] getInst]
  if {[dict exists $path_insts [$inst getName]] || $inst in $port_buffers} { continue }
  if {[dict get [inst_role $inst] kind] ne "buffer"} { continue }
  dict set path_insts [$inst getName] [list $inst false]
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
  }
}

set path_cells {}
foreach name [lsort [dict keys $path_insts]] {
  lassign [dict get $path_insts $name] inst tool
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    lappend pins [[$iterm getMTerm] getName] [json_object [list \
      direction [json_string [string tolower [[$iterm getMTerm] getIoType]]] net [net_json [$iterm getNet]]]]
  }
  lappend path_cells [json_object [list \
    name       [json_string $name] \
    master     [json_string [[$inst getMaster] getName]] \
    location   [centre_json [$inst getBBox]] \
    tool       $tool \
    dont_touch [json_bool [$inst isDoNotTouch]] \
    pins       [json_object $pins]]]
}

# ------------------------------------------------------------------
# Macros, blockages and layers
# ------------------------------------------------------------------

set layer_level [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_level [$layer getName] [$layer getRoutingLevel]
  }
}

proc layer_sort {names} {
  return [lsort -command {apply {{a b} {expr {[dict get $::layer_level $a] - [dict get $::layer_level $b]}}}} $names]
}

set routing_layers {}
foreach name [layer_sort [dict keys $layer_level]] {
  lappend routing_layers [json_string $name]
}

set macro_items {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [box_json $box]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set halo_box [json_list [list [microns [expr {[$box xMin] - [$halo xMin]}]] \
                                  [microns [expr {[$box yMin] - [$halo yMin]}]] \
                                  [microns [expr {[$box xMax] + [$halo xMax]}]] \
                                  [microns [expr {[$box yMax] + [$halo yMax]}]]]]
  }
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [dict exists $layer_level [$layer getName]]} {
      lappend layers [$layer getName]
    }
  }
  set layer_items {}
  foreach name [layer_sort [lsort -unique $layers]] { lappend layer_items [json_string $name] }
  lappend macro_items [json_object [list \
    name              [json_string [$inst getName]] \
    master            [json_string [[$inst getMaster] getName]] \
    box               [box_json $box] \
    halo              $halo_box \
    obstructed_layers [json_list $layer_items]]]
}

set blockage_items {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} { continue }
  lappend blockage_items [json_object [list box [box_json [$blockage getBBox]] \
                                            kind [json_string placement] layers [json_list {}]]]
}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} { continue }
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || ![dict exists $layer_level [$layer getName]]} { continue }
  lappend blockage_items [json_object [list box [box_json $box] \
                                            kind [json_string routing] \
                                            layers [json_list [list [json_string [$layer getName]]]]]]
}

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]

set text [json_object [list \
  format         [json_string "scanstitch-snapshot 1"] \
  design         [json_string [$block getName]] \
  die            [box_json [$block getDieArea]] \
  core           [box_json [$block getCoreArea]] \
  row_height     [microns [$site getHeight]] \
  site_width     [microns [$site getWidth]] \
  ports          [json_list $port_items] \
  scan_enable    $scan_enable \
  chains         [json_list $chain_items] \
  instances      "\[\n  [join $sequential ",\n  "]\n\]" \
  clock_gates    [json_list $clock_gates] \
  macros         [json_list $macro_items] \
  blockages      [json_list $blockage_items] \
  routing_layers [json_list $routing_layers] \
  path_cells     [json_list $path_cells]]]

set channel [open [dict get $job out] w]
puts $channel $text
close $channel
puts "scanstitch: snapshot of [llength $sequential] sequential instances written"
