# ------------------------------------------------------------------
# synth.tcl  yosys synthesis of the packet buffer for register counts
# ------------------------------------------------------------------

set source_dir [file dirname [file normalize [info script]]]
set root_dir   [file normalize $source_dir/../../..]
set top        $::env(BUFFER_TOP)
set out_file   $::env(BUFFER_NETLIST)
set kit_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty views
# ABC reads no packed Liberty, so the slow RVT views are unpacked into
# a folder of this netlist's own, which lets several tops run at once.
set lib_dir [file rootname $out_file]_liberty
file mkdir $lib_dir
set cell_libs {}
foreach name {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120
              SIMPLE_RVT_SS_nldm_211120 SEQ_RVT_SS_nldm_220123} {
  set plain $lib_dir/asap7sc7p5t_$name.lib
  if {[file exists $kit_dir/asap7sc7p5t_$name.lib]} {
    file copy -force $kit_dir/asap7sc7p5t_$name.lib $plain
  } else {
    set packed [open $kit_dir/asap7sc7p5t_$name.lib.gz rb]
    set text   [zlib gunzip [read $packed]]
    close $packed
    set unpacked [open $plain wb]
    puts -nonewline $unpacked $text
    close $unpacked
  }
  lappend cell_libs $plain
  yosys read_liberty -lib $plain
}
yosys read_liberty -lib $kit_dir/fakeram7_256x32.lib

# Elaboration
proc design_list {text key} {
  global root_dir top
  set items {}
  regexp [format {"%s":\s*\[([^\]]*)\]} $key] $text -> items
  set paths {}
  foreach item [regexp -all -inline {"[^"]+"} $items] {
    lappend paths $root_dir/[string trim $item \"]
  }
  if {![llength $paths]} {
    error "designs/$top.json gives no $key"
  }
  return $paths
}

set design  [open $root_dir/designs/$top.json r]
set text    [read $design]
close $design
set sources [design_list $text files]
set include [lindex [design_list $text inc] 0]
yosys read_slang -I $include --top $top {*}$sources
yosys hierarchy -check -top $top
yosys synth -top $top -flatten
yosys autoname

# Mapping
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# The cells that the flow bars are barred here too. DFFHQx4 and DFFLQx4
# have no scan twin, so every flop is mapped to a QN cell.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt_clean
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
yosys abc {*}$abc_libs {*}$dont_use
yosys hilomap -singleton -locell TIELOx1_ASAP7_75t_R L -hicell TIEHIx1_ASAP7_75t_R H
yosys opt_clean -purge

yosys tee -o $out_file.stat stat
yosys write_verilog -noattr -noexpr -nohex -nodec $out_file

# ------------------------------------------------------------------
# Register counts
# ------------------------------------------------------------------
proc count {label args} {
  global out_file
  yosys select -write $out_file.list {*}$args
  set list  [open $out_file.list r]
  set names [split [string trim [read $list]] \n]
  close $list
  set stat [open $out_file.stat a]
  puts $stat [format "%-34s %8d" $label [llength [lsearch -all -inline -not $names {}]]]
  close $stat
}

set stat [open $out_file.stat a]
puts $stat "\n=== $top register counts ===\n"
close $stat
count "cells, macros included"           t:*
count "flip-flops"                       t:DFF*
count "native falling-edge flip-flops"   t:DFFL*
count "flip-flops behind u_p1_clk_inv"   c:u_p1_clk_inv %x:+\[Y\] %x:+\[CLK\] t:DFF* %i
count "synchronizer flip-flops"          c:*_sync.* t:DFF* %i
count "clock gates"                      t:ICG*
count "SRAM macros"                      t:fakeram7_*
file delete $out_file.list
