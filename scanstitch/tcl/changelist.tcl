# ------------------------------------------------------------------
# changelist.tcl  scanstitch change-list runtime
# ------------------------------------------------------------------

namespace eval scanstitch {
  variable design   ""
  variable stage    ""
  variable commands {}
  variable applied  0
  variable skipped  0
  variable skips    {}
  variable open_pins {}
  variable added    {}
  variable batches  {}
  variable rewired  [dict create]
  variable isolation {}
}

# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

proc scanstitch::options {line arguments allowed {optional {}}} {
  if {[llength $arguments] % 2} {
    fail SS-110 "$line: odd option list"
  }
  set found [dict create]
  foreach {key value} $arguments {
    set name [string range $key 1 end]
    if {[string index $key 0] ne "-" || ($name ni $allowed && $name ni $optional)} {
      fail SS-110 "$line: unknown option $key"
    }
    dict set found $name $value
  }
  foreach name $allowed {
    if {![dict exists $found $name]} {
      fail SS-110 "$line: missing -$name"
    }
  }
  return $found
}

proc scanstitch::begin {args} {
  variable design
  variable stage
  variable commands
  set found [options "scanstitch::begin $args" $args {design stage}]
  set design [dict get $found design]
  set stage [dict get $found stage]
  set commands {}
}

proc scanstitch::link {args} {
  variable commands
  set line "scanstitch::link $args"
  lappend commands [dict merge [options $line $args {from to expect}] [dict create cmd link line $line]]
}

proc scanstitch::add_lockup {args} {
  variable commands
  set line "scanstitch::add_lockup $args"
  set found [options $line $args {name master clock location from to expect} {pins}]
  lappend commands [dict merge $found [dict create cmd add_lockup line $line]]
}

proc scanstitch::add_tie {args} {
  variable commands
  set line "scanstitch::add_tie $args"
  set found [options $line $args {name master output location to}]
  lappend commands [dict merge $found [dict create cmd add_tie line $line]]
}

proc scanstitch::insert {args} {
  variable commands
  set line "scanstitch::insert $args"
  set found [options $line $args {role name master location from to expect}]
  lappend commands [dict merge $found [dict create cmd insert line $line]]
}

# ------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------

proc scanstitch::block {} {
  return [ord::get_db_block]
}

proc scanstitch::find_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[block] findBTerm [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $bterm
}

proc scanstitch::signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

proc scanstitch::is_tie {inst} {
  set master [$inst getMaster]
  return [expr {[llength [signal_mterms $master INPUT]] == 0
                && [llength [signal_mterms $master OUTPUT]] == 1}]
}

# A port's own buffer has one input and one output and is not one of
# the tool's cells; Liberty is not needed, so a replay runs after read_db.
proc scanstitch::is_port_buffer {inst} {
  if {[string match scanstitch_* [$inst getName]]} { return 0 }
  set master [$inst getMaster]
  return [expr {![$master isBlock]
                && [llength [signal_mterms $master INPUT]] == 1
                && [llength [signal_mterms $master OUTPUT]] == 1}]
}

proc scanstitch::net_name {net} {
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# The end point that a -to names: an instance pin, the input of a
# scan-out port's buffer, or the port itself.
proc scanstitch::target_key {endpoint} {
  lassign $endpoint first second
  if {$first ne "port"} {
    return [list inst $first $second]
  }
  set bterm [find_port $second]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_port_buffer $inst] && [llength [$net getITerms]] == 1} {
        set input [[lindex [signal_mterms [$inst getMaster] INPUT] 0] getName]
        return [list inst [$inst getName] $input]
      }
    }
  }
  return [list port [$bterm getName]]
}

proc scanstitch::source_key {endpoint} {
  lassign $endpoint first second
  if {$first ne "port"} {
    return [list inst $first $second]
  }
  set bterm [find_port $second]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [is_port_buffer [[lindex $loads 0] getInst]]} {
      set inst [[lindex $loads 0] getInst]
      set output [[lindex [signal_mterms [$inst getMaster] OUTPUT] 0] getName]
      return [list inst [$inst getName] $output]
    }
  }
  return [list port [$bterm getName]]
}

proc scanstitch::key_net {key} {
  if {[lindex $key 0] eq "port"} {
    return [net_name [[find_port [lindex $key 1]] getNet]]
  }
  set inst [[block] findInst [lindex $key 1]]
  return [net_name [[$inst findITerm [lindex $key 2]] getNet]]
}

# ------------------------------------------------------------------
# First pass
# ------------------------------------------------------------------

# The first pass works on a view of the database in which the commands
# accepted so far are applied: connections and names they change are
# kept in the dictionaries below, and the database is not touched.
proc scanstitch::view_master {name} {
  variable view_insts
  if {[dict exists $view_insts $name]} {
    return [[ord::get_db] findMaster [dict get $view_insts $name]]
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { return "NULL" }
  return [$inst getMaster]
}

proc scanstitch::view_net {key} {
  variable view_pins
  if {[dict exists $view_pins $key]} { return [dict get $view_pins $key] }
  if {[lindex $key 0] eq "inst" && [[block] findInst [lindex $key 1]] eq "NULL"} { return "" }
  return [key_net $key]
}

proc scanstitch::view_is_dont_touch_net {name} {
  set net [[block] findNet $name]
  return [expr {$net ne "NULL" && [$net isDoNotTouch]}]
}

# Nets that the list creates always have a driver, and a command never
# moves the driver of a net that is already in the database.
proc scanstitch::view_has_driver {name} {
  variable view_nets
  if {[dict exists $view_nets $name]} { return 1 }
  set net [[block] findNet $name]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc scanstitch::net_exists {name} {
  variable view_nets
  return [expr {[dict exists $view_nets $name] || [[block] findNet $name] ne "NULL"}]
}

# An end point may be written as a Tcl list or as plain text, so an
# instance name is taken in whichever form the database holds.
proc scanstitch::endpoint {text} {
  variable view_insts
  if {![regexp {^\s*(.*\S)\s+(\S+)\s*$} $text -> name pin]} { return [list $text] }
  if {[string index $name 0] eq "\{" && [string index $name end] eq "\}"} {
    set name [string range $name 1 end-1]
  }
  if {$name eq "port"} { return [list port $pin] }
  set candidates [list $name]
  if {![catch {llength $text} count] && $count == 2} { lappend candidates [lindex $text 0] }
  foreach candidate $candidates {
    if {[dict exists $view_insts $candidate] || [[block] findInst $candidate] ne "NULL"} {
      return [list $candidate $pin]
    }
  }
  return [list $name $pin]
}

# The -to pin must be on the net of the -expect pin, as read in the view,
# or on no driven net when -expect is a dash.
proc scanstitch::check_expect {to expect} {
  set present [view_net $to]
  set where [join [lrange $to 1 end] /]
  if {$expect eq "-"} {
    if {$present ne "" && [view_has_driver $present]} {
      return "$where is on the driven net $present, not on an undriven one"
    }
    return ""
  }
  if {[llength $expect] != 2} { return "-expect {$expect} is not {INSTANCE PIN}, {port NAME} or -" }
  lassign $expect first second
  if {$first eq "port"} {
    if {[find_port $second] eq "NULL"} { return "-expect port $second does not exist" }
  } else {
    set master [view_master $first]
    if {$master eq "NULL"} { return "-expect instance $first does not exist" }
    if {[$master findMTerm $second] eq "NULL"} { return "-expect pin $first/$second does not exist" }
  }
  set wanted [view_net [source_key $expect]]
  if {$wanted eq ""} { return "-expect pin [join $expect /] is on no net" }
  if {$present ne $wanted} {
    set shown [expr {$present eq "" ? "no net" : "net $present"}]
    return "$where is on $shown, not on net $wanted of [join $expect /]"
  }
  return ""
}

proc scanstitch::check_clock {endpoint} {
  if {[llength $endpoint] != 2 || [lindex $endpoint 0] eq "port"} {
    return "-clock {$endpoint} is not {INSTANCE PIN}"
  }
  lassign $endpoint name pin
  set master [view_master $name]
  if {$master eq "NULL"} { return "clock instance $name does not exist" }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { return "master [$master getName] of $name has no pin $pin" }
  if {[$mterm getIoType] ne "INPUT"} { return "clock pin $name/$pin is not an input" }
  set net [view_net [list inst $name $pin]]
  if {$net eq ""} { return "clock pin $name/$pin is on no net" }
  if {[view_is_dont_touch_net $net]} { return "clock net $net of $name/$pin is dont-touch" }
  return ""
}

proc scanstitch::check_pin {endpoint direction} {
  if {[llength $endpoint] != 2} { return "end point {$endpoint} is not {INSTANCE PIN} or {port NAME}" }
  lassign $endpoint first second
  if {$first eq "port"} {
    set bterm [find_port $second]
    if {$bterm eq "NULL"} { return "port $second does not exist" }
    set want [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
    if {[$bterm getIoType] ne $want} { return "port $second is not an [string tolower $want]" }
    return ""
  }
  set master [view_master $first]
  if {$master eq "NULL"} { return "instance $first does not exist" }
  set mterm [$master findMTerm $second]
  if {$mterm eq "NULL"} { return "master [$master getName] of $first has no pin $second" }
  if {[$mterm getIoType] ne $direction} { return "pin $first/$second is not an [string tolower $direction]" }
  set inst [[block] findInst $first]
  if {$inst ne "NULL" && [$inst isDoNotTouch] && ![own_cell $first]} { return "instance $first is dont-touch" }
  return ""
}

# The tool's own cells carry dont-touch against the flow's repair, and a
# later stage may still wire through them.
proc scanstitch::own_cell {name} {
  return [string match {scanstitch_*} $name]
}

proc scanstitch::check_new_cell {command pin_roles} {
  variable view_insts
  set name [dict get $command name]
  if {[dict exists $view_insts $name] || [[block] findInst $name] ne "NULL"} {
    return [list SS-111 "instance $name already exists"]
  }
  set master [[ord::get_db] findMaster [dict get $command master]]
  if {$master eq "NULL"} { return [list SS-110 "master [dict get $command master] does not exist"] }
  if {[llength [dict get $command location]] != 2
      || ![string is double -strict [lindex [dict get $command location] 0]]
      || ![string is double -strict [lindex [dict get $command location] 1]]} {
    return [list SS-110 "location {[dict get $command location]} is not a point"]
  }
  if {[lindex $pin_roles end] eq "tie"} {
    set mterm [$master findMTerm [dict get $command output]]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
      return [list SS-110 "master [$master getName] has no output pin [dict get $command output]"]
    }
    if {[llength [signal_mterms $master INPUT]] > 0} {
      return [list SS-110 "master [$master getName] is not a tie cell"]
    }
    return ""
  }
  if {[dict exists $command pins]} {
    if {[llength [dict get $command pins]] != 3} {
      return [list SS-110 "-pins {[dict get $command pins]} is not {DATA CLOCK OUTPUT}"]
    }
    foreach pin [dict get $command pins] direction {INPUT INPUT OUTPUT} {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getIoType] ne $direction} {
        return [list SS-110 "master [$master getName] has no [string tolower $direction] pin $pin"]
      }
    }
    return ""
  }
  set pins [cell_pins $master]
  if {[llength $pins] != [llength $pin_roles]} {
    return [list SS-110 "master [$master getName] does not have the pins of a [lindex $pin_roles end]"]
  }
  return ""
}

# Pins of a new cell, input first and output last, with a latch's clock
# between; a latch's -pins gives them where the master has more inputs.
proc scanstitch::command_pins {command} {
  if {[dict exists $command pins]} { return [dict get $command pins] }
  return [cell_pins [[ord::get_db] findMaster [dict get $command master]]]
}

# The input that an add_tie drives must belong to a latch that the same
# list creates, and must not be on a net yet.
proc scanstitch::check_tie {command} {
  variable view_lockups
  variable view_insts
  set to [dict get $command to]
  if {[llength $to] != 2 || [lindex $to 0] eq "port"} { return "-to {$to} is not {INSTANCE PIN}" }
  lassign $to name pin
  if {![dict exists $view_lockups $name]} { return "$name is not a latch that this list creates" }
  set master [[ord::get_db] findMaster [dict get $view_insts $name]]
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} { return "latch $name has no input pin $pin" }
  set present [view_net [list inst $name $pin]]
  if {$present ne ""} { return "$name/$pin is already on net $present" }
  return ""
}

# Latch pins are told apart by the LEF's USE CLOCK on the enable.
proc scanstitch::cell_pins {master} {
  set clock {}
  set data {}
  foreach mterm [signal_mterms $master INPUT] {
    if {[$mterm getSigType] eq "CLOCK"} { lappend clock [$mterm getName] } else { lappend data [$mterm getName] }
  }
  set outputs [signal_mterms $master OUTPUT]
  if {[llength $data] != 1 || [llength $outputs] != 1 || [llength $clock] > 1} { return {} }
  if {[llength $clock] == 1} {
    return [list [lindex $data 0] [lindex $clock 0] [[lindex $outputs 0] getName]]
  }
  return [list [lindex $data 0] [[lindex $outputs 0] getName]]
}

proc scanstitch::check_command {command} {
  variable stage
  variable view_pins
  variable view_insts
  variable view_nets
  set cmd [dict get $command cmd]

  if {$cmd eq "add_tie"} {
    set problem [check_new_cell $command {output tie}]
    if {$problem ne ""} { return $problem }
    set problem [check_tie $command]
    if {$problem ne ""} { return [list SS-110 $problem] }
    set name [dict get $command name]
    set output_net "${name}_z"
    if {[net_exists $output_net]} { return [list SS-111 "net $output_net already exists"] }
    dict set view_insts $name [dict get $command master]
    dict set view_nets $output_net 1
    dict set view_pins [list inst $name [dict get $command output]] $output_net
    dict set view_pins [list inst {*}[dict get $command to]] $output_net
    return [list "" "" $output_net]
  }

  if {$cmd eq "add_lockup"} {
    set problem [check_new_cell $command {data clock latch}]
    if {$problem ne ""} { return $problem }
    set problem [check_clock [dict get $command clock]]
    if {$problem ne ""} { return [list SS-110 $problem] }
  } elseif {$cmd eq "insert"} {
    if {[dict get $command role] ni {delay setup isolation hold}} {
      return [list SS-110 "role [dict get $command role] is not delay, setup, isolation or hold"]
    }
    set problem [check_new_cell $command {input buffer}]
    if {$problem ne ""} { return $problem }
  }

  set problem [check_pin [dict get $command from] OUTPUT]
  if {$problem ne ""} { return [list SS-110 $problem] }
  set problem [check_pin [dict get $command to] INPUT]
  if {$problem ne ""} { return [list SS-110 $problem] }

  set from [source_key [dict get $command from]]
  set to [target_key [dict get $command to]]
  set problem [check_expect $to [dict get $command expect]]
  if {$problem ne ""} { return [list SS-110 $problem] }

  set source_net [view_net $from]
  set new_source ""
  if {$source_net eq ""} {
    regsub -all {[^A-Za-z0-9_]} [join [lrange $from 1 end] _] _ plain
    set new_source "scanstitch_net_$plain"
    if {[net_exists $new_source]} { return [list SS-111 "net $new_source already exists"] }
  }
  set output_net ""
  if {$cmd eq "add_lockup"} {
    set output_net "[dict get $command name]_q"
  } elseif {$cmd eq "insert"} {
    set output_net "[dict get $command name]_z"
  }
  if {$output_net ne "" && [net_exists $output_net]} {
    return [list SS-111 "net $output_net already exists"]
  }

  # Update the view
  if {$new_source ne ""} {
    dict set view_nets $new_source 1
    dict set view_pins $from $new_source
    set source_net $new_source
  }
  if {$output_net eq ""} {
    dict set view_pins $to $source_net
    return [list "" $new_source $output_net]
  }
  set name [dict get $command name]
  set pins [command_pins $command]
  dict set view_insts $name [dict get $command master]
  dict set view_nets $output_net 1
  dict set view_pins [list inst $name [lindex $pins 0]] $source_net
  dict set view_pins [list inst $name [lindex $pins end]] $output_net
  if {$cmd eq "add_lockup"} {
    variable view_lockups
    dict set view_pins [list inst $name [lindex $pins 1]] [view_net [list inst {*}[dict get $command clock]]]
    dict set view_lockups $name [command_pins $command]
  }
  dict set view_pins $to $output_net
  return [list "" $new_source $output_net]
}

proc scanstitch::open_latch_pins {} {
  variable view_lockups
  variable view_insts
  set found {}
  dict for {name pins} $view_lockups {
    set master [[ord::get_db] findMaster [dict get $view_insts $name]]
    foreach mterm [signal_mterms $master INPUT] {
      set pin [$mterm getName]
      if {$pin in $pins} { continue }
      if {[view_net [list inst $name $pin]] eq ""} { lappend found $name/$pin }
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Second pass
# ------------------------------------------------------------------

# A tie net that a scan input or scan-out port leaves is deleted with its
# tie cell once nothing else loads it, so that stitching leaves no
# floating tie cells behind.
proc scanstitch::remove_unused_tie {net} {
  if {$net eq "NULL"} { return }
  if {[llength [$net getBTerms]] > 0} { return }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength $iterms] == 1 && [is_tie [[lindex $iterms 0] getInst]]} {
    set inst [[lindex $iterms 0] getInst]
    [lindex $iterms 0] disconnect
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Every net that gains or loses a pin is kept by name, so that a routed
# database knows which wires no longer match their pins.
proc scanstitch::touch {net} {
  variable rewired
  if {$net ne "NULL" && $net ne ""} { dict set rewired [$net getName] 1 }
}

proc scanstitch::attach {key net} {
  if {[lindex $key 0] eq "port"} {
    set bterm [find_port [lindex $key 1]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set inst [[block] findInst [lindex $key 1]]
    set iterm [$inst findITerm [lindex $key 2]]
    set held [expr {[$inst isDoNotTouch] && [own_cell [$inst getName]]}]
    if {$held} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {$held} { $inst setDoNotTouch 1 }
  }
  touch $old
  touch $net
  if {$old ne "NULL" && [$old getName] ne [$net getName]} {
    remove_unused_tie $old
  }
}

proc scanstitch::key_net_object {key new_name} {
  set name [key_net $key]
  if {$name ne ""} { return [[block] findNet $name] }
  set net [odb::dbNet_create [block] $new_name]
  attach $key $net
  return $net
}

proc scanstitch::create_cell {command} {
  variable added
  set block [block]
  set master [[ord::get_db] findMaster [dict get $command master]]
  set inst [odb::dbInst_create $block $master [dict get $command name]]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $command location] x y
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc scanstitch::apply_command {command new_source output_net} {
  if {[dict get $command cmd] eq "add_tie"} {
    set inst [create_cell $command]
    set output [odb::dbNet_create [block] $output_net]
    [$inst findITerm [dict get $command output]] connect $output
    attach [list inst {*}[dict get $command to]] $output
    return
  }
  set from [source_key [dict get $command from]]
  set to [target_key [dict get $command to]]
  set source [key_net_object $from $new_source]
  set cmd [dict get $command cmd]
  if {$cmd eq "link"} {
    attach $to $source
    return
  }
  set inst [create_cell $command]
  if {$cmd eq "insert" && [dict get $command role] eq "isolation"} {
    variable isolation
    lappend isolation $inst
  }
  set pins [command_pins $command]
  set output [odb::dbNet_create [block] $output_net]
  [$inst findITerm [lindex $pins 0]] connect $source
  [$inst findITerm [lindex $pins end]] connect $output
  touch $source
  if {$cmd eq "add_lockup"} {
    set clock [[block] findNet [key_net [list inst {*}[dict get $command clock]]]]
    [$inst findITerm [lindex $pins 1]] connect $clock
    touch $clock
  }
  attach $to $output
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Every other instance is LOCKED so that the placer moves only the new
# cells; the old status is put back afterwards.
proc scanstitch::legalize {new_cells} {
  if {[llength $new_cells] == 0} { return }
  set fresh [dict create]
  foreach inst $new_cells { dict set fresh [$inst getName] 1 }
  set saved {}
  foreach inst [[block] getInsts] {
    if {[dict exists $fresh [$inst getName]] || ![$inst isPlaced]} { continue }
    lappend saved $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement} message]
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    return -code error "scanstitch: error: detailed_placement failed: $message"
  }
}

# Placement may mirror a cell about the vertical axis of its row
# (optimize_mirroring); a plain detailed_placement after a netlist edit, as
# the stock stitch ends, puts every cell back in its row's orientation. The
# plan does the same in place, so that the tree step clusters the clock pins
# where it does on the stock stitch.
proc scanstitch::row_orientations {} {
  set rows [dict create]
  foreach row [[block] getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set count 0
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![dict exists $rows $y]} { continue }
    set row_orient [dict get $rows $y]
    if {![dict exists $mirror $row_orient] || [$inst getOrient] ne [dict get $mirror $row_orient]} { continue }
    $inst setOrient $row_orient
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      $inst setLocation $x $y
    }
    incr count
  }
  if {$count} {
    puts "scanstitch: $count cells put back in their row's orientation"
  }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

proc scanstitch::json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

# Nets of the list that the database still holds, in name order
proc scanstitch::rewired_nets {} {
  variable rewired
  set found {}
  foreach name [lsort [dict keys $rewired]] {
    if {[[block] findNet $name] ne "NULL"} { lappend found $name }
  }
  return $found
}

proc scanstitch::write_result {status error_code error_text} {
  variable design
  variable applied
  variable skipped
  variable skips
  variable open_pins
  variable added
  variable batches
  if {![info exists ::scanstitch_result] || $::scanstitch_result eq ""} { return }
  set dbu [expr {[block] eq "NULL" ? 1 : [[block] getDbUnitsPerMicron]}]
  set skip_items {}
  foreach {line reason} $skips {
    lappend skip_items "\{\"command\": [json_string $line], \"reason\": [json_string $reason]\}"
  }
  set cell_items {}
  foreach inst $added {
    if {[catch {$inst getName} name]} { continue }
    set box [$inst getBBox]
    set x [format %.4f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    set y [format %.4f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend cell_items "\{\"name\": [json_string $name], \"master\": [json_string [[$inst getMaster] getName]], \"location\": \[$x, $y\]\}"
  }
  set error null
  if {$error_code ne ""} {
    set error "\{\"code\": [json_string $error_code], \"text\": [json_string $error_text]\}"
  }
  set channel [open $::scanstitch_result w]
  puts $channel "\{\"format\": \"scanstitch-commit 1\", \"design\": [json_string $design],"
  puts $channel " \"top\": [json_string [expr {[block] eq "NULL" ? "" : [[block] getName]}]],"
  puts $channel " \"status\": [json_string $status], \"error\": $error,"
  puts $channel " \"applied\": $applied, \"skipped\": $skipped, \"batches\": \[[join $batches {, }]\],"
  set net_items {}
  foreach name [rewired_nets] {
    lappend net_items [json_string $name]
  }
  puts $channel " \"skipped_commands\": \[[join $skip_items {, }]\],"
  puts $channel " \"rewired_nets\": \[[join $net_items {, }]\],"
  set pin_items {}
  foreach pin $open_pins { lappend pin_items [json_string $pin] }
  puts $channel " \"open_latch_pins\": \[[join $pin_items {, }]\],"
  puts $channel " \"added\": \[[join $cell_items {, }]\]\}"
  close $channel
}

proc scanstitch::fail {code text} {
  puts stderr "scanstitch: error: $code: $text"
  write_result error $code $text
  return -code error "scanstitch: error: $code: $text"
}

# ------------------------------------------------------------------
# Commit
# ------------------------------------------------------------------

proc scanstitch::commit {} {
  variable design
  variable stage
  variable commands
  variable applied
  variable skipped
  variable skips
  variable open_pins
  variable added
  variable batches
  variable view_pins [dict create]
  variable view_insts [dict create]
  variable view_nets [dict create]
  variable view_lockups [dict create]

  set drop [expr {[info exists ::scanstitch_drop] && $::scanstitch_drop}]
  if {[block] eq "NULL"} {
    fail SS-110 "no database is loaded"
  }
  # A netlist drop may rename its top, so drop mode notes the other name and
  # checks each command as usual.
  if {[[block] getName] ne $design} {
    if {!$drop} {
      fail SS-110 "the database's top is [[block] getName], not $design"
    }
    puts "scanstitch: note: the database's top is [[block] getName], the list's $design"
  }

  # First pass
  set accepted {}
  set batch_skipped 0
  foreach command $commands {
    foreach option {from to clock} {
      if {[dict exists $command $option]} {
        dict set command $option [endpoint [dict get $command $option]]
      }
    }
    if {[dict exists $command expect] && [dict get $command expect] ne "-"} {
      dict set command expect [endpoint [dict get $command expect]]
    }
    set outcome [check_command $command]
    if {[lindex $outcome 0] eq ""} {
      lappend accepted [list $command {*}[lrange $outcome 1 2]]
      continue
    }
    lassign $outcome code reason
    if {!$drop} {
      fail $code "[dict get $command line]: $reason"
    }
    puts "scanstitch: skipped: [dict get $command line]: $reason"
    lappend skips [dict get $command line] $reason
    incr batch_skipped
  }

  # Every input of a new latch other than data and clock must be tied by
  # the list, since a latch with a floating reset may never pass data.
  set batch_open [open_latch_pins]
  if {[llength $batch_open] && !$drop} {
    fail SS-110 "latch pin [lindex $batch_open 0] is left on no net; an add_tie must drive it"
  }
  foreach pin $batch_open {
    puts "scanstitch: warning: latch pin $pin is left on no net"
  }
  lappend open_pins {*}$batch_open

  # Second pass
  set first_added [llength $added]
  foreach item $accepted {
    apply_command {*}$item
  }
  if {[llength [[block] getGlobalConnects]] > 0} {
    global_connect
  }
  legalize [lrange $added $first_added end]
  if {$stage eq "plan"} {
    row_orientations
  }

  # The tree step legalizes every movable cell around its new buffers and
  # carried isolation buffers hundreds of microns from their drivers, so
  # they are held where this list put them.
  variable isolation
  foreach inst $isolation {
    $inst setPlacementStatus LOCKED
  }
  set isolation {}

  # Cells of the later stages carry dont-touch so that the flow's own
  # repair leaves them. It is set last, because the database refuses to
  # connect a dont-touch instance and global_connect skips one.
  if {$stage ne "plan"} {
    foreach inst [lrange $added $first_added end] {
      $inst setDoNotTouch 1
    }
  }

  set batch_applied [llength $accepted]
  incr applied $batch_applied
  incr skipped $batch_skipped
  lappend batches "\{\"stage\": [json_string $stage], \"applied\": $batch_applied, \"skipped\": $batch_skipped\}"
  set commands {}
  puts "scanstitch: applied $batch_applied, skipped $batch_skipped"
  write_result ok "" ""
}
