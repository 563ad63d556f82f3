# ------------------------------------------------------------------
# timing.tcl  one corner and mode of scanstitch timing
# ------------------------------------------------------------------

package require json

set job [json::json2dict [read [set channel [open $::env(SCANSTITCH_JOB)]]]]
close $channel

proc field {key {default ""}} {
  if {![dict exists $::job $key] || [dict get $::job $key] eq "null"} { return $default }
  return [dict get $::job $key]
}

# Once no session of the round is waiting for a slot, those still running
# share the idle cores. The Python side writes each one's count to its
# threads file, and the session takes it up before each timing update.
proc claim_threads {} {
  set path [field threads_file]
  if {$path eq "" || [catch {open $path} channel]} { return }
  set count [string trim [read $channel]]
  close $channel
  if {[string is integer -strict $count] && $count > [sta::thread_count]} {
    sta::set_thread_count $count
  }
}

# Nets with a load whose driver carries no parasitics, or parasitics that
# miss one of its loads, by name. A tie cell's net is left out, because
# the timer carries its constant and times no arc through it, and the
# placement estimate gives it no wire either.
proc annotation_gaps {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found [dict create]
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ } $line]} {
      incr counted
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} { continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} { continue }
    set driver [sta::sta_to_db_pin $pin]
    if {$driver ne "NULL" && ![catch {$driver getInst} inst]} {
      set inputs 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
      }
      if {!$inputs} { continue }
    }
    set net [sta::sta_to_db_net [$pin net]]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { dict set found [$net getName] 1 }
  }
  if {$counted != 2} {
    puts stderr "scanstitch: error: report_parasitic_annotation printed no counts"
    exit 3
  }
  return [lsort [dict keys $found]]
}

# ------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------

read_db [field db]
foreach path [field liberty] {
  read_liberty $path
}
if {[field rc] ne ""} {
  source [field rc]
}
# Parasitics go in ahead of the SDC, as signoff reads them, so that port
# budgets placed at the clocks' mean arrival measure it with wire delay.
# Placement estimates give clock nets their own wire RC and need the
# clocks for that, so the SDC is read once with ideal edges before them.
# A budget with a reference pin cannot be replaced, so only the second
# read places budgets on the tree.
switch -- [field parasitics] {
  placement {
    if {[field clocks] eq "propagated"} {
      set ::clock_tree_built 0
      foreach path [field sdc] {
        read_sdc $path
      }
      estimate_parasitics -placement
    }
  }
  global_routing {
    if {![grt::have_routes]} {
      puts stderr "scanstitch: error: the database holds no global routes"
      exit 3
    }
    estimate_parasitics -global_routing
  }
  spef {
    read_spef [field spef]
    set spef_gaps [annotation_gaps]

    # Every net is estimated from placement and the SPEF is read again over
    # the estimates, so that a net that the SPEF lacks is timed with wire.
    # Nets whose pins an edit changed after extraction no longer match
    # their SPEF entries, whose wire reaches pins that the net has lost and
    # none that it has gained, so each one is estimated again on its own.
    if {[llength [field rewired_nets]] && [field rc] eq ""} {
      puts stderr "scanstitch: error: corner [field corner] has no RC file to estimate rewired nets with"
      exit 3
    }
    estimate_parasitics -placement
    read_spef [field spef]
    foreach name [field rewired_nets] {
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        puts stderr "scanstitch: error: rewired net $name not found"
        exit 3
      }
      est::estimate_parasitic_net $net
    }
  }
  default {
    puts stderr "scanstitch: error: unknown parasitics source [field parasitics]"
    exit 3
  }
}

# The timer would take a net without parasitics to have no wire, so the
# nets still without them are listed.
set unannotated_nets {}
if {[field parasitics] eq "spef"} {
  set unannotated_nets [annotation_gaps]
}

# SDC that places port budgets against the clocks' mean arrival at the
# registers reads this flag, and without it takes the ideal clock edge,
# which shows every port path off by the tree's insertion delay.
if {[field clocks] eq "propagated"} {
  set ::clock_tree_built 1
}
claim_threads
foreach path [field sdc] {
  read_sdc $path
}

set block [ord::get_db_block]
set time_scale [expr {1e-9 / [sta::unit_scale time]}]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc find_pin {inst_name pin_name} {
  set inst [sta::find_instance $inst_name]
  if {$inst eq "NULL"} { return "NULL" }
  return [$inst find_pin $pin_name]
}

proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$bterm eq "NULL"} { return "" }
  return [get_ports [string map {\\ ""} [$bterm getName]]]
}

# ------------------------------------------------------------------
# Shift-mode case values
# ------------------------------------------------------------------

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1, so the scan-enable value goes on the chain
# elements' own pins and the test-mode value on the clock-root selects.
set case_pins {}
if {[field mode] eq "shift"} {
  foreach name [list [field scan_enable_port] [field test_mode_port]] {
    set port [find_port $name]
    if {$port ne ""} {
      catch {unset_case_analysis $port}
    }
  }

  foreach item [field scan_enable_pins] {
    set pin [find_pin {*}$item]
    if {$pin eq "NULL"} {
      puts stderr "scanstitch: error: scan enable pin [join $item /] not found"
      exit 3
    }
    set_case_analysis [field scan_enable_value 1] $pin
  }

  # Nets carrying test mode, through buffers and inverters, with the
  # value each one holds.
  set test_value [field test_mode_value 1]
  set test_nets [dict create]
  set test_bterm [$block findBTerm [field test_mode_port]]
  if {$test_bterm eq "NULL"} {
    set test_bterm [$block findBTerm [string map {\[ \\\[ \] \\\]} [field test_mode_port]]]
  }
  if {$test_bterm ne "NULL" && [$test_bterm getNet] ne "NULL"} {
    set queue [list [$test_bterm getNet] $test_value]
    while {[llength $queue]} {
      set queue [lassign $queue net value]
      if {[dict exists $test_nets [$net getName]]} { continue }
      dict set test_nets [$net getName] $value
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL"} { continue }
        set flip -1
        if {[$cell is_buffer]} {
          set flip 0
        } elseif {[$cell is_inverter]} {
          set flip 1
        }
        if {$flip < 0} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$flip ? 1 - $value : $value}]
          }
        }
      }
    }
  }

  foreach root [field roots] {
    set inst [$block findInst [regsub {/[^/]*$} $root ""]]
    if {$inst eq "NULL"} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net_name [[$iterm getNet] getName]
      if {![dict exists $test_nets $net_name]} { continue }
      set value [dict get $test_nets $net_name]
      set pin_name [[$iterm getMTerm] getName]
      set_case_analysis $value [find_pin [$inst getName] $pin_name]
      lappend case_pins [list [$inst getName] $pin_name $value]
    }
  }
}

# ------------------------------------------------------------------
# Clocks, parasitics and derates
# ------------------------------------------------------------------

if {[field setup_uncertainty_ns] ne ""} {
  set_clock_uncertainty -setup [expr {[field setup_uncertainty_ns] * $time_scale}] [all_clocks]
}

if {[field clocks] eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {[field parasitics] eq "placement"} {
  estimate_parasitics -placement
}

set derate [field derate 0]
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind [expr {1.0 - $derate}]
  set_timing_derate -late $kind [expr {1.0 + $derate}]
}

# ------------------------------------------------------------------
# Tester budgets
# ------------------------------------------------------------------

# The chain elements' clock pins on the shift clock, each with the mean of
# its early and late latency at its active edge, and at its rising edge
# where that comes from the clock's rising edge.
proc shift_latencies {clock_port} {
  set found {}
  foreach item [field clock_pins] {
    lassign $item inst_name pin_name liberty_edge
    set pin [find_pin $inst_name $pin_name]
    if {$pin eq "NULL"} { continue }
    set vertex [lindex [$pin vertices] 0]
    set active [expr {$liberty_edge eq "falling" ? "fall" : "rise"}]
    set record [dict create name [get_full_name $pin] pin $pin]
    foreach rf [lsort -unique [list $active rise]] {
      set times {}
      set upright 1
      foreach min_max {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
        if {$path eq "NULL"} { break }
        set start [$path start_path]
        if {$start eq "NULL" || [get_full_name [$start pin]] ne $clock_port} { break }
        lappend times [expr {[$path arrival] - [$start arrival]}]
        if {[$start edge] ne "^"} { set upright 0 }
      }
      if {[llength $times] != 2} { continue }
      set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      if {$rf eq $active} { dict set record active $middle }
      if {$rf eq "rise" && $upright} { dict set record rise $middle }
    }
    if {[dict exists $record active]} { lappend found $record }
  }
  return $found
}

# The element whose rising clock arrival lies nearest the mean arrival,
# the first by name among equals.
proc mean_reference {clock_port} {
  set records [shift_latencies $clock_port]
  if {![llength $records]} { return "" }
  set total 0.0
  foreach record $records { set total [expr {$total + [dict get $record active]}] }
  set mean [expr {$total / [llength $records]}]
  set ranked {}
  foreach record $records {
    if {![dict exists $record rise]} { continue }
    lappend ranked [list [expr {abs([dict get $record rise] - $mean)}] [dict get $record name] [dict get $record pin]]
  }
  if {![llength $ranked]} { return "" }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

# The DFT spec's budgets replace what the SDC set on the scan ports. On a
# built tree they count from the chain elements' mean clock arrival,
# through the element nearest it as reference pin, as signoff counts port
# budgets, and before the tree from the shift clock's ideal edge.
set budget_reference null
if {[field mode] eq "shift"} {
  set clock_port [find_port [field shift_clock_port]]
  if {$clock_port eq ""} {
    puts stderr "scanstitch: error: shift clock port [field shift_clock_port] not found"
    exit 3
  }
  set shift_clock ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [get_full_name $clock_port]} { set shift_clock $clock }
    }
  }
  if {$shift_clock eq ""} {
    puts stderr "scanstitch: error: the shift SDC defines no clock on port [field shift_clock_port]"
    exit 3
  }
  set reference {}
  if {[field clocks] eq "propagated"} {
    claim_threads
    sta::find_timing_cmd 0
    set nearest [mean_reference [get_full_name $clock_port]]
    if {$nearest eq ""} {
      puts stderr "scanstitch: error: no chain element's clock pin is reached by [field shift_clock_port]"
      exit 3
    }
    lassign $nearest offset reference_name reference_pin
    set reference [list -reference_pin $reference_pin]
    set budget_reference [json_string $reference_name]
  }
  set tester [field tester]
  foreach {names command side} [list [field scan_in_ports] set_input_delay input \
                                     [field scan_out_ports] set_output_delay output] {
    foreach name $names {
      set port [find_port $name]
      if {$port eq ""} {
        puts stderr "scanstitch: error: scan port $name not found"
        exit 3
      }
      foreach min_max {max min} {
        set value [expr {[dict get $tester ${side}_${min_max}_ns] * $time_scale}]
        $command -clock $shift_clock {*}$reference -$min_max $value $port
      }
    }
  }
}

claim_threads
sta::find_timing_cmd 0
sta::find_requireds

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

proc user_ns {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} { return null }
  return [format %.6f [expr {$value / $::time_scale}]]
}

proc seconds_ns {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} { return null }
  return [format %.6f [expr {$value * 1e9}]]
}

proc pin_slacks {pin} {
  return [list [user_ns [get_property $pin slack_max]] [user_ns [get_property $pin slack_min]]]
}

# Slacks of named pins: the scan inputs, and endpoint pins in either mode
proc slack_items {items what} {
  set found {}
  foreach item $items {
    lassign $item inst_name pin_name
    set pin [find_pin $inst_name $pin_name]
    if {$pin eq "NULL"} {
      puts stderr "scanstitch: error: $what $inst_name/$pin_name not found"
      exit 3
    }
    lassign [pin_slacks $pin] setup hold
    lappend found "\{\"instance\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"setup_ns\": $setup, \"hold_ns\": $hold\}"
  }
  return $found
}

set scan_keys [dict create]
foreach item [field scan_inputs] {
  dict set scan_keys [string map {\\ ""} [join $item /]] 1
}
set scan_items [slack_items [field scan_inputs] "scan input"]

# The hop into each scan-out port, checked against the tester's output budget
set hop_items {}
if {[field mode] eq "shift"} {
  foreach name [field scan_out_ports] {
    lassign [pin_slacks [find_port $name]] setup hold
    lappend hop_items "\{\"port\": [json_string $name], \"setup_ns\": $setup, \"hold_ns\": $hold\}"
  }
}
set watched_items [slack_items [field endpoint_pins] endpoint]

# Shift-mode hold endpoints below the limit, other than scan inputs and
# output ports, with what a fix ahead of the pin needs to know.
proc json_bool {value} {
  return [expr {$value ? "true" : "false"}]
}

proc point_um {iterm} {
  set box [$iterm getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  return [format {[%.4f, %.4f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set hold_items {}
if {[field mode] eq "shift" && [field hold_limit_ns] ne ""} {
  set limit [expr {[field hold_limit_ns] * $time_scale}]
  # The path ends are freed by the next timing query, so their pins are
  # taken first.
  set end_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend end_pins [$path_end pin]
  }
  set found [dict create]
  foreach pin $end_pins {
    if {[$pin is_top_level_port]} { continue }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set name "[$inst getName]/$pin_name"
    if {[dict exists $scan_keys [string map {\\ ""} $name]] || [dict exists $found $name]} { continue }
    dict set found $name 1

    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set net_name ""
    set driver null
    set driver_dont_touch 0
    set net_dont_touch 0
    if {$net ne "NULL"} {
      set net_name [$net getName]
      set net_dont_touch [$net isDoNotTouch]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver "\[[json_string [[$other getInst] getName]], [json_string [[$other getMTerm] getName]]\]"
          set driver_dont_touch [[$other getInst] isDoNotTouch]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver "\[\"port\", [json_string [$bterm getName]]\]"
        }
      }
    }
    lassign [pin_slacks $pin] setup hold
    lappend hold_items [join [list \
      "\{\"instance\": [json_string [$inst getName]], \"pin\": [json_string $pin_name]," \
      "\"setup_ns\": $setup, \"hold_ns\": $hold, \"net\": [json_string $net_name], \"driver\": $driver," \
      "\"location\": [point_um $iterm], \"macro\": [json_bool [[$inst getMaster] isBlock]]," \
      "\"dont_touch\": [json_bool [$inst isDoNotTouch]], \"driver_dont_touch\": [json_bool $driver_dont_touch]," \
      "\"net_dont_touch\": [json_bool $net_dont_touch]\}"]]
  }
}

# Fix sites further back on the hold paths of named shift-mode endpoints.
# Each path below the limit is followed back to the register that launches
# it, and the pin that the register's output drives on that path is the
# site. A path launched from a port, or whose register drives the endpoint
# directly, gives none. The path ends are freed by the next timing query,
# so each query's pins are taken before the next one.
set back_items {}
if {[field mode] eq "shift" && [llength [field back_endpoints]]} {
  if {[field back_limit_ns] eq ""} {
    puts stderr "scanstitch: error: back_endpoints given without back_limit_ns"
    exit 3
  }
  set limit [expr {[field back_limit_ns] * $time_scale}]
  foreach item [field back_endpoints] {
    lassign $item inst_name pin_name
    set end [find_pin $inst_name $pin_name]
    if {$end eq "NULL"} {
      puts stderr "scanstitch: error: endpoint $inst_name/$pin_name not found"
      exit 3
    }
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -to $end -slack_max $limit -unique_paths_to_endpoint \
                        -group_path_count 10000 -endpoint_path_count 10000] {
      lappend paths [list [$path_end slack] [[$path_end path] pins]]
    }
    set sites [dict create]
    foreach path $paths {
      lassign $path slack path_pins
      # Pins run from the endpoint back to the clock source.
      set launch -1
      for {set index 1} {$index < [llength $path_pins] - 1} {incr index} {
        set pin [lindex $path_pins $index]
        set next [lindex $path_pins [expr {$index + 1}]]
        if {[$pin is_driver] && ![$pin is_top_level_port] && [get_property $next is_register_clock]
            && [$pin instance] eq [$next instance]} {
          set launch $index
          break
        }
      }
      if {$launch < 2} { continue }
      set driver_pin [sta::sta_to_db_pin [lindex $path_pins $launch]]
      set load_pin [sta::sta_to_db_pin [lindex $path_pins [expr {$launch - 1}]]]
      if {$driver_pin eq "NULL" || $load_pin eq "NULL"} { continue }
      set load_inst [$load_pin getInst]
      set driver_inst [$driver_pin getInst]
      set name "[$load_inst getName]/[[$load_pin getMTerm] getName]"
      set slack_ns [seconds_ns $slack]
      if {[dict exists $sites $name] && [lindex [dict get $sites $name] 0] <= $slack} { continue }
      set net [$load_pin getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set net_dont_touch [expr {$net eq "NULL" ? 0 : [$net isDoNotTouch]}]
      dict set sites $name [list $slack [join [list \
        "\{\"endpoint\": [json_string $inst_name/$pin_name], \"instance\": [json_string [$load_inst getName]]," \
        "\"pin\": [json_string [[$load_pin getMTerm] getName]], \"hold_ns\": $slack_ns," \
        "\"driver\": \[[json_string [$driver_inst getName]], [json_string [[$driver_pin getMTerm] getName]]\]," \
        "\"net\": [json_string $net_name], \"location\": [point_um $load_pin]," \
        "\"dont_touch\": [json_bool [$load_inst isDoNotTouch]], \"driver_dont_touch\": [json_bool [$driver_inst isDoNotTouch]]," \
        "\"net_dont_touch\": [json_bool $net_dont_touch]\}"]]]
    }
    dict for {name value} $sites {
      lappend back_items [lindex $value 1]
    }
  }
}

# The clock edge at the source that reaches the active edge of a clock
# pin is its edge seen from the root. Latency is taken from that edge,
# and only for propagated clocks, since ideal ones are checked at zero.
set clock_items {}
foreach item [field clock_pins] {
  lassign $item inst_name pin_name liberty_edge
  set pin [find_pin $inst_name $pin_name]
  set root_edge null
  set latency_max null
  set latency_min null
  if {$pin ne "NULL"} {
    set vertex [lindex [$pin vertices] 0]
    set pin_edge [expr {$liberty_edge eq "falling" ? "fall" : "rise"}]
    foreach min_max {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $pin_edge $min_max]
      if {$path eq "NULL"} { continue }
      set start [$path start_path]
      if {$start eq "NULL"} { continue }
      set latency null
      if {[field clocks] eq "propagated"} {
        set latency [seconds_ns [expr {[$path arrival] - [$start arrival]}]]
      }
      if {$min_max eq "max"} {
        set latency_max $latency
        set root_edge [json_string [expr {[$start edge] eq "^" ? "rising" : "falling"}]]
      } else {
        set latency_min $latency
      }
    }
  }
  lappend clock_items "\{\"instance\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"root_edge\": $root_edge, \"latency_max_ns\": $latency_max, \"latency_min_ns\": $latency_min\}"
}

# ------------------------------------------------------------------
# Link figures for reordering
# ------------------------------------------------------------------

# Each scan input's hold check is kept by transition: data arrival,
# required time and the late clock arrival at the capturing pin. The
# capturing clock path is kept as a tree of driver pins with early and
# late arrivals, so that the reconvergence credit of any two flops can be
# found at their deepest common pin. Required times include the credit
# of the present launcher, which the Python side takes out again.
proc arrival_ns {pin rf min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $min_max]
  if {$path eq "NULL"} { return null }
  return [seconds_ns [$path arrival]]
}

proc flip {rf} {
  return [expr {$rf eq "rise" ? "fall" : "rise"}]
}

proc clock_leaf {path} {
  set rf [expr {[$path edge] eq "^" ? "rise" : "fall"}]
  set pins [$path pins]
  set chain {}
  set previous ""
  foreach pin $pins {
    if {[$pin is_top_level_port] || [$pin is_driver]} {
      lappend chain [list $pin $rf]
    } elseif {$previous ne "" && ![$previous is_top_level_port]} {
      # Input pin of the driver just passed: an inverter flips the edge
      set port [$previous liberty_port]
      if {$port ne "NULL" && [[[$port cell] liberty_cell] is_inverter]} {
        set rf [flip $rf]
      }
    }
    set previous $pin
  }
  set parent null
  foreach item [lreverse $chain] {
    lassign $item pin item_rf
    set node "[get_full_name $pin] $item_rf"
    if {![dict exists $::clock_nodes $node]} {
      dict set ::clock_nodes $node [list $parent [arrival_ns $pin $item_rf min] [arrival_ns $pin $item_rf max]]
    }
    set parent [json_string $node]
  }
  return $parent
}

set link_items {}
set launch_items {}
set node_items {}
set clock_nodes [dict create]
if {[field mode] eq "shift" && [field link_figures 0]} {
  foreach item [field scan_inputs] {
    lassign $item inst_name pin_name
    set pin [find_pin $inst_name $pin_name]
    set checks {}
    set leaf null
    foreach rf {rise fall} {
      set ends [find_timing_paths -path_delay min -${rf}_to $pin -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend checks "\"$rf\": null"
        continue
      }
      set path_end [lindex $ends 0]
      set clock_path [$path_end target_clk_path]
      set clock_ns null
      if {$clock_path ne "NULL"} {
        set clock_ns [seconds_ns [$clock_path arrival]]
        if {$leaf eq "null"} {
          set leaf [clock_leaf $clock_path]
        }
      }
      lappend checks "\"$rf\": \{\"arrival_ns\": [seconds_ns [$path_end data_arrival_time]], \"required_ns\": [seconds_ns [$path_end data_required_time]], \"clock_ns\": $clock_ns\}"
    }
    lappend link_items "\{\"instance\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"clock_node\": $leaf, [join $checks {, }]\}"
  }

  foreach item [field link_outputs] {
    lassign $item inst_name pin_name clock_name liberty_edge
    set pin [find_pin $inst_name $pin_name]
    set clock_pin [find_pin $inst_name $clock_name]
    if {$pin eq "NULL" || $clock_pin eq "NULL"} {
      puts stderr "scanstitch: error: scan output $inst_name/$pin_name not found"
      exit 3
    }
    set clock_rf [expr {$liberty_edge eq "falling" ? "fall" : "rise"}]
    lappend launch_items "\{\"instance\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"clock_early_ns\": [arrival_ns $clock_pin $clock_rf min], \"rise_ns\": [arrival_ns $pin rise min], \"fall_ns\": [arrival_ns $pin fall min]\}"
  }

  dict for {node values} $clock_nodes {
    lassign $values parent early late
    lappend node_items "\{\"node\": [json_string $node], \"parent\": $parent, \"early_ns\": $early, \"late_ns\": $late\}"
  }
}

set worst_setup_ns [seconds_ns [sta::worst_slack_cmd max]]
set worst_hold_ns [seconds_ns [sta::worst_slack_cmd min]]

set functional null
if {[field mode] eq "functional"} {
  set output_items {}
  set output_pins {}
  foreach item [field scan_outputs] {
    lassign $item inst_name pin_name
    set pin [find_pin $inst_name $pin_name]
    if {$pin eq "NULL"} { continue }
    lappend output_pins $pin
    lassign [pin_slacks $pin] setup hold
    lappend output_items "\{\"instance\": [json_string $inst_name], \"pin\": [json_string $pin_name], \"setup_ns\": $setup, \"hold_ns\": $hold\}"
  }
  # Endpoints behind the scan outputs that miss setup. Each failing
  # endpoint is traced back to a scan output, because a forward search
  # from every scan output takes about half a minute on the full block.
  # The path ends are freed by the next timing query, so their pins are
  # taken first.
  set endpoint_items {}
  if {[llength $output_pins]} {
    set output_set [dict create]
    foreach pin $output_pins {
      dict set output_set $pin 1
    }
    set failing [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set failing [get_full_name [$path_end pin]] [$path_end pin]
    }
    set endpoints {}
    dict for {name pin} $failing {
      if {[dict exists $scan_keys $name]} { continue }
      foreach source [get_fanin -to $pin -flat] {
        if {[dict exists $output_set $source]} {
          lappend endpoints [list $name $pin]
          break
        }
      }
    }
    foreach item [lsort -index 0 $endpoints] {
      lassign $item name pin
      lassign [pin_slacks $pin] setup hold
      lappend endpoint_items "\{\"pin\": [json_string $name], \"setup_ns\": $setup, \"hold_ns\": $hold\}"
    }
  }
  set tns [seconds_ns [sta::total_negative_slack_cmd max]]

  # Worst hold slack at the endpoints other than scan inputs, found with
  # their hold checks set aside. This comes last, since it changes the
  # timing graph.
  set other_hold null
  set other_pin null
  if {[field other_hold 0]} {
    set scan_pins {}
    foreach item [field scan_inputs] {
      lappend scan_pins [find_pin {*}$item]
    }
    if {[llength $scan_pins]} {
      set_false_path -hold -to $scan_pins
    }
    set worst_end ""
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_end eq "" || [$path_end slack] < [lindex $worst_end 0]} {
        set worst_end [list [$path_end slack] [get_full_name [$path_end pin]]]
      }
    }
    if {$worst_end ne ""} {
      set other_hold [seconds_ns [lindex $worst_end 0]]
      set other_pin [json_string [lindex $worst_end 1]]
    }
  }
  set functional "\{\"wns_ns\": $worst_setup_ns, \"tns_ns\": $tns, \"worst_hold_ns\": $worst_hold_ns, \"other_hold_ns\": $other_hold, \"other_hold_pin\": $other_pin,\n  \"scan_outputs\": \[\n   [join $output_items ",\n   "]\],\n  \"failing_endpoints\": \[\n   [join $endpoint_items ",\n   "]\]\}"
}

set case_items {}
foreach item $case_pins {
  lassign $item inst_name pin_name value
  lappend case_items "\[[json_string $inst_name], [json_string $pin_name], $value\]"
}

set channel [open [field out] w]
puts $channel "\{\"format\": \"scanstitch-timing 1\", \"mode\": [json_string [field mode]], \"corner\": [json_string [field corner]],"
puts $channel " \"clocks\": [json_string [field clocks]], \"parasitics\": [json_string [field parasitics]],"
if {[field parasitics] eq "spef"} {
  set lists {}
  foreach {key names} [list rewired_nets [field rewired_nets] spef_gaps $spef_gaps unannotated_nets $unannotated_nets] {
    set items {}
    foreach name $names { lappend items [json_string $name] }
    lappend lists "\"$key\": \[[join $items {, }]\]"
  }
  puts $channel " \"spef\": [json_string [field spef]], [join $lists {, }],"
}
puts $channel " \"worst_setup_ns\": $worst_setup_ns, \"worst_hold_ns\": $worst_hold_ns,"
puts $channel " \"case_pins\": \[[join $case_items {, }]\],"
puts $channel " \"scan_inputs\": \[\n  [join $scan_items ",\n  "]\],"
puts $channel " \"budget_reference\": $budget_reference,"
puts $channel " \"scan_out_ports\": \[\n  [join $hop_items ",\n  "]\],"
puts $channel " \"endpoint_pins\": \[\n  [join $watched_items ",\n  "]\],"
puts $channel " \"hold_endpoints\": \[\n  [join $hold_items ",\n  "]\],"
puts $channel " \"back_sites\": \[\n  [join $back_items ",\n  "]\],"
puts $channel " \"clock_pins\": \[\n  [join $clock_items ",\n  "]\],"
if {[field link_figures 0]} {
  puts $channel " \"link_inputs\": \[\n  [join $link_items ",\n  "]\],"
  puts $channel " \"link_outputs\": \[\n  [join $launch_items ",\n  "]\],"
  puts $channel " \"clock_nodes\": \[\n  [join $node_items ",\n  "]\],"
}
puts $channel " \"functional\": $functional\}"
close $channel
puts "scanstitch: timing of [field corner] [field mode] written"
