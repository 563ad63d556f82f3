# ------------------------------------------------------------------
# functional.sdc  functional mode of the IHP reset case
# ------------------------------------------------------------------

# Clocks
create_clock -name clk_a -period 10 [get_ports clk_a]
create_clock -name clk_b -period 10 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Interface
set_input_delay  1 -clock clk_a [get_ports {din rst_n}]
set_output_delay 1 -clock clk_a [get_ports dout_a]
set_output_delay 1 -clock clk_b [get_ports dout_b]
