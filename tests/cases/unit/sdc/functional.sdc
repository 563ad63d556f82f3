# ------------------------------------------------------------------
# functional.sdc  functional mode of the synthetic unit blocks
# ------------------------------------------------------------------

# Clocks
create_clock -name clk_a -period 400 [get_ports clk_a]
create_clock -name clk_b -period 500 [get_ports clk_b]

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
