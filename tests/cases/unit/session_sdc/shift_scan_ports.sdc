# ------------------------------------------------------------------
# shift_scan_ports.sdc  tiny shift mode, budgets of its own on scan ports
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# Budgets unlike the DFT spec's, which the session must replace.
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 500  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 500  [get_ports {scan_out[*]}]
