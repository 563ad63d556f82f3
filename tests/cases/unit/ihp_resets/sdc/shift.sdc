# ------------------------------------------------------------------
# shift.sdc  shift mode of the IHP reset case
# ------------------------------------------------------------------

# Clocks
create_clock -name scan_clk -period 10 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan ports
set_input_delay  -max 4 -clock scan_clk [get_ports {scan_in[*]}]
set_input_delay  -min 0 -clock scan_clk [get_ports {scan_in[*]}]
set_output_delay -max 4 -clock scan_clk [get_ports {scan_out[*]}]
set_output_delay -min 0 -clock scan_clk [get_ports {scan_out[*]}]
