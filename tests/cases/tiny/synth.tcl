# ------------------------------------------------------------------
# synth.tcl  yosys synthesis of the tiny block on ASAP7
# ------------------------------------------------------------------

set source_dir [file dirname [file normalize [info script]]]
set lib_dir    $::env(TINY_LIB_DIR)
set out_dir    $::env(TINY_OUT_DIR)
set drop       $::env(TINY_DROP)

# Liberty views
foreach lib [lsort [glob $lib_dir/*.lib]] {
  yosys read_liberty -lib $lib
}

# Elaboration
yosys read_verilog -sv $source_dir/tiny.sv
yosys hierarchy -check -top tiny -chparam DROP $drop
yosys synth -top tiny -flatten
yosys autoname

# Mapping
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop is mapped to a QN cell.
set seq_lib  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set dont_use {-dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFLQx4_ASAP7_75t_R -dont_use *xp*_ASAP7_75t_R}
yosys dfflibmap -liberty $seq_lib {*}$dont_use
yosys opt_clean
set abc_libs {}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*.lib]] {
  lappend abc_libs -liberty $lib
}
yosys abc {*}$abc_libs {*}$dont_use
yosys hilomap -locell TIELOx1_ASAP7_75t_R L -hicell TIEHIx1_ASAP7_75t_R H
yosys opt_clean -purge

yosys stat
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/tiny.v
