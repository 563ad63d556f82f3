# ------------------------------------------------------------------
# latency.tcl  divided clock latency in one kind of session
# ------------------------------------------------------------------
set here    [file dirname [info script]]
set kind    $::env(SESSION_KIND)
set corners $::env(SESSION_CORNERS)
set nldm    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef     $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef

set libraries {}
foreach corner $corners {
  set key [dict get {slow SS typical TT fast FF} $corner]
  dict set libraries $corner [list \
    $nldm/asap7sc7p5t_AO_RVT_${key}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_RVT_${key}_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SEQ_RVT_${key}_nldm_220123.lib]
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------
# one_mode: every corner in one mode, as define_corners loads them.
# scenes: a scene and mode per corner, as the flow's repair loads them.
switch -- $kind {
  one_mode {
    define_corners {*}$corners
    foreach corner $corners {
      foreach path [dict get $libraries $corner] { read_liberty -corner $corner $path }
    }
    read_verilog $here/divided_clock.v
    link_design divided_clock
    read_sdc $here/divided_clock.sdc
  }
  scenes {
    source $::env(SCENES_TCL)
    read_scenes $corners $libraries
    read_verilog $here/divided_clock.v
    link_design divided_clock
    set constraints {}
    foreach corner $corners { dict set constraints $corner [list $here/divided_clock.sdc] }
    define_scenes $corners $libraries $constraints
  }
  default { error "latency.tcl: unknown session kind $kind" }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
# The capture clock's arrival at capture/CLK, less its edge, is the divided
# clock's latency that the hold check uses.
foreach corner $corners {
  set option [expr {$kind eq "scenes" ? "-scenes" : "-corner"}]
  sta::redirect_string_begin
  report_checks -path_delay min $option $corner -to [get_pins capture/D] -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock core_div_clk \(rise edge\)} $text -> _ edge]
      || ![regexp {[-0-9.]+\s+([-0-9.]+) \^ capture/CLK} $text -> arrival]
      || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "latency.tcl: no hold check to capture/D at $corner:\n$text"
  }
  puts [format "divided_clock: %s %s latency %.3f slack %.3f" $kind $corner [expr {$arrival - $edge}] $slack]
}
