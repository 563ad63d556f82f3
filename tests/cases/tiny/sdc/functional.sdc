# ------------------------------------------------------------------
# functional.sdc  functional mode of the tiny block
# ------------------------------------------------------------------

# Clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Interface of clk_a
set_input_delay  50 -clock clk_a [get_ports {valid din[*]}]
set_output_delay 50 -clock clk_a [get_ports {dout_a[*]}]

# Interface of clk_b
set_output_delay 50 -clock clk_b [get_ports {dout_b[*]}]
