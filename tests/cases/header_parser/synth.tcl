# ------------------------------------------------------------------
# synth.tcl  yosys synthesis of the parser for counts and gate benches
# ------------------------------------------------------------------

set source_dir [file dirname [file normalize [info script]]]
set top        $::env(PARSER_TOP)
set out_file   $::env(PARSER_NETLIST)
set lib_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib   $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib

# Liberty views
yosys read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  yosys read_liberty -lib $lib_dir/${macro}_typ_1p20V_25C.lib
}

# Elaboration
set sources {}
foreach name {test_clock_mux cdc_sync cdc_fifo header_extract table_port meta_fifo parser_core} {
  lappend sources $source_dir/rtl/$name.sv
}
lappend sources $source_dir/rtl/$top.sv
yosys read_slang -I $source_dir/rtl --top $top {*}$sources
yosys hierarchy -check -top $top
yosys synth -top $top -flatten
yosys autoname

# Mapping
yosys dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2
yosys opt_clean
yosys abc -liberty $cell_lib
yosys hilomap -singleton -locell sg13g2_tielo L_LO -hicell sg13g2_tiehi L_HI
yosys opt_clean -purge

yosys tee -o $out_file.stat stat -liberty $cell_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out_file
