# ------------------------------------------------------------------
# header_parser_small.limits.toml  sign-off limits of the reduced header parser
# ------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 3000

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
[limits]
clock_slew_ps = 150

[timing]
max_delay_ns = 8.0

# Named clocks come before "*", which could otherwise only be tightened.
[[timing.clock]]
name           = "scan_clk"
period_ns      = 20.0
uncertainty_ns = [0.010, 0.025]
modes          = ["shift"]

[[timing.clock]]
name           = "rx_clk"
period_ns      = 10.0
uncertainty_ns = [0.025, 0.100]

[[timing.clock]]
name           = "core_clk"
period_ns      = 8.0
uncertainty_ns = [0.025, 0.100]

[[timing.clock]]
name           = "*"
period_ns      = 8.0
uncertainty_ns = [0.025, 0.100]

[[timing.port]]
name       = "*"
input_pct  = [2, 40]
output_pct = [0, 30]
driver     = "sg13g2_buf_4"
load_ff    = 10
