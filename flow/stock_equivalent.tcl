# ------------------------------------------------------------------
# stock_equivalent.tcl  stock-style stitch at an exact chain count
# ------------------------------------------------------------------
# Sourced by stock_stitch.tcl where execute_dft_plan cannot give the DFT
# spec's chain count, because with clock mixing off it gives every clock
# and edge at least one chain. It keeps execute_dft_plan's rules: groups by
# functional clock and Liberty edge, members dealt out by instance name,
# each chain ordered nearest-neighbour from its lower-left flop with falling
# edges first. Where there are more groups than chains, the two edges of
# one clock share chains, falling edge first, which needs no lockup latch.

proc flop_location { block name } {
  lassign [[$block findInst $name] getLocation] x y
  return [list $x $y]
}

proc nearest_order { block names } {
  if { [llength $names] < 2 } {
    return $names
  }
  set points {}
  foreach name $names {
    lappend points $name [flop_location $block $name]
  }
  set left   {}
  set lowest {}
  foreach {name point} $points {
    lassign $point x y
    if { $lowest == "" || $x + $y < $lowest } {
      set lowest [expr { $x + $y }]
      set first  $name
    }
    dict set left $name $point
  }
  set order [list $first]
  set here  [dict get $left $first]
  dict unset left $first
  while { [dict size $left] } {
    lassign $here x0 y0
    set best ""
    dict for {name point} $left {
      lassign $point x y
      set dist [expr { double($x - $x0) * ($x - $x0) + double($y - $y0) * ($y - $y0) }]
      if { $best == "" || $dist < $best_dist } {
        set best      $name
        set best_dist $dist
      }
    }
    lappend order $best
    set here [dict get $left $best]
    dict unset left $best
  }
  return $order
}

proc net_of { block iterm_or_port name } {
  set net [$iterm_or_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm_or_port connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
set chain_count [llength $chains]
set by_clock {}
dict for {key names} $groups {
  lassign $key clock edge
  dict lappend by_clock $clock $key
}

# The smallest two-edge clocks merge first.
set candidates {}
dict for {clock keys} $by_clock {
  if { [llength $keys] == 2 } {
    set size 0
    foreach key $keys {
      incr size [llength [dict get $groups $key]]
    }
    lappend candidates [list $size $clock]
  }
}
set merged {}
set group_count [dict size $groups]
foreach candidate [lsort -integer -index 0 $candidates] {
  if { $group_count <= $chain_count } {
    break
  }
  lappend merged [lindex $candidate 1]
  incr group_count -1
}

set stitch_groups {}
dict for {key names} $groups {
  lassign $key clock edge
  if { [lsearch -exact $merged $clock] >= 0 } {
    dict lappend stitch_groups "$clock both" {*}$names
  } else {
    dict set stitch_groups $key $names
  }
}
if { [dict size $stitch_groups] > $chain_count } {
  fail "[dict size $stitch_groups] clock groups do not fit $chain_count chains"
}

# ------------------------------------------------------------------
# Chains per group
# ------------------------------------------------------------------
set longest 1
while { 1 } {
  set needed 0
  dict for {key names} $stitch_groups {
    incr needed [expr { ([llength $names] + $longest - 1) / $longest }]
  }
  if { $needed <= $chain_count } {
    break
  }
  incr longest
}
dict for {key names} $stitch_groups {
  dict set shares $key [expr { ([llength $names] + $longest - 1) / $longest }]
}
while { $needed < $chain_count } {
  set widest ""
  dict for {key names} $stitch_groups {
    set length [expr { double([llength $names]) / [dict get $shares $key] }]
    if { $widest == "" || $length > $widest_length } {
      set widest        $key
      set widest_length $length
    }
  }
  dict incr shares $widest
  incr needed
}

# ------------------------------------------------------------------
# Members and order
# ------------------------------------------------------------------
set planned {}
foreach key [lsort -dictionary [dict keys $stitch_groups]] {
  set names [lsort -dictionary [dict get $stitch_groups $key]]
  set share [dict get $shares $key]
  set start 0
  for { set i 0 } { $i < $share } { incr i } {
    set size [expr { [llength $names] / $share + ($i < [llength $names] % $share ? 1 : 0) }]
    set members [lrange $names $start [expr { $start + $size - 1 }]]
    incr start $size
    set falling {}
    set rising  {}
    foreach name $members {
      if { [string match SDFL* [[[$block findInst $name] getMaster] getName]] } {
        lappend falling $name
      } else {
        lappend rising $name
      }
    }
    lappend planned [concat [nearest_order $block $falling] [nearest_order $block $rising]]
    utl::info FLW 944 "stock_equivalent: chain [llength $planned] from $key, [llength $members] flops"
  }
}

# ------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------
foreach chain $chains flops $planned {
  lassign $chain name scan_in scan_out
  set net [net_of $block [$block findBTerm $scan_in] $scan_in]
  foreach flop $flops {
    set inst [$block findInst $flop]
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "${flop}_scan_out"]
  }
  lassign [dict get $hookups $name] buffer hookup
  set reader [expr { $buffer == "NULL" ? [$block findBTerm $scan_out] : [$buffer findITerm A] }]
  $reader connect $net
  odb::dbNet_destroy $hookup
}
