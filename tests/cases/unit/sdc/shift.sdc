# ------------------------------------------------------------------
# shift.sdc  shift mode of the synthetic unit blocks
# ------------------------------------------------------------------

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
