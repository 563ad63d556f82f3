# ------------------------------------------------------------------
# shift.sdc  shift mode of the tiny block
# ------------------------------------------------------------------

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan ports
set_input_delay  1000 -clock scan_clk [get_ports {scan_in[*]}]
set_output_delay 1000 -clock scan_clk [get_ports {scan_out[*]}]
