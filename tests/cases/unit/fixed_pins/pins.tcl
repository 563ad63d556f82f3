# ------------------------------------------------------------------
# pins.tcl  pin table applied to a block without cells
# ------------------------------------------------------------------
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef

# Four inputs and one output, which buffer nothing.
set verilog [file join $::env(WORK) pins.v]
set handle [open $verilog w]
puts $handle "module pins (input a, input b, input c, input d, output y);\n  assign y = a;\nendmodule"
close $handle
read_verilog $verilog
link_design pins

initialize_floorplan -die_area $::env(DIE) -core_area {2 2 18 18} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

source $::env(FIXED_PINS)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    puts "pin: [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
write_db [file join $::env(WORK) pins.odb]
