# ------------------------------------------------------------------
# shift.sdc  shift mode of the resets block
# ------------------------------------------------------------------

# Clocks
create_clock -name clk -period 10 [get_ports clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan ports
set_input_delay  4 -clock clk [get_ports scan_in]
set_output_delay 4 -clock clk [get_ports scan_out]
