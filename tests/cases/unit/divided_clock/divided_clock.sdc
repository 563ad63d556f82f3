# ------------------------------------------------------------------
# divided_clock.sdc  core clock, its divided clock and the shift clock
# ------------------------------------------------------------------
create_clock -name core_clk -period 1500 [get_ports core_clk]
create_generated_clock -name core_div_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_div_clk_mux/Y]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_groups -name test_clock_select -logically_exclusive \
  -group [get_clocks scan_clk] -group [get_clocks {core_clk core_div_clk}]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [get_ports d]
