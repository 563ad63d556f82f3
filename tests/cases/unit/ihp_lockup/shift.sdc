# ------------------------------------------------------------------
# shift.sdc  shift mode of the IHP lockup case
# ------------------------------------------------------------------

# Clocks
create_clock -name scan_clk -period 10 [get_ports clk_a]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
