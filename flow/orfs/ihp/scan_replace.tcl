# ------------------------------------------------------------------
# scan_replace.tcl  IHP scan swap before the power grid
# ------------------------------------------------------------------
# Flops under an instance that matches DONT_TOUCH_PATTERN are synchronizer
# stages: they are marked dont-touch first, so scan_replace keeps their
# plain master. scan_replace crashes on IHP once the grid is built, so it
# runs here, ahead of it.

set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port == "NULL" } {
  utl::error FLW 981 "scan_replace: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# ------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------
set protected 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]
       && [string match $::env(DONT_TOUCH_PATTERN) [$inst getName]] } {
    $inst setDoNotTouch 1
    incr protected
  }
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
scan_replace

# scan_replace leaves SCE and SCD open. SCE goes to the scan enable net,
# so that placement buffers it, and SCD stays open until a stitch
# connects it.
set swapped  0
set left     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_sdf} $master] } {
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  } elseif { [regexp {^sg13g2_(dfrbp|dlh|dll)} $master] && ![$inst isDoNotTouch] } {
    lappend left "[$inst getName] ($master)"
  }
}
if { [llength $left] } {
  utl::error FLW 982 "scan_replace: [llength $left] registers kept no scan twin: [join [lrange $left 0 9] {, }]"
}
if { $swapped == 0 } {
  utl::error FLW 983 "scan_replace: no flop was swapped"
}

# ------------------------------------------------------------------
# Synchronizer nets
# ------------------------------------------------------------------
# The asynchronous resets reach the synchronizer flops too, and placement's
# repair, timing-driven global placement's included, stops (RSZ-3006) when
# it buffers a net with a dont-touch load. The flops therefore lose the
# flag again, and the nets between synchronizer stages take it instead, so
# that no repair puts a buffer into them.
set inner 0
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set stages 0
    foreach load $loads {
      if { [string match $::env(DONT_TOUCH_PATTERN) [[$load getInst] getName]] } {
        incr stages
      }
    }
    if { $stages > 0 && $stages == [llength $loads] } {
      $net setDoNotTouch 1
      incr inner
    }
  }
}
utl::info FLW 984 "scan_replace: $swapped scan flops, $protected synchronizer flops kept, $inner nets between their stages dont-touch"
