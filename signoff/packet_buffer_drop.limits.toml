# ------------------------------------------------------------------
# packet_buffer_drop.limits.toml  sign-off limits of the packet buffer drop
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 45000

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
[timing]
max_delay_ns = 1.25

# The kit's bound on register clock pin slew at the typical corner, which
# the flow's leaf clusters are sized for.
[limits]
clock_slew_ps = 60

# Named clocks come before "*", which could otherwise only be tightened.
[[timing.clock]]
name           = "scan_clk"
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]
modes          = ["shift"]

[[timing.clock]]
name           = "core_div_clk"
period_ns      = 3.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "core_clk"
period_ns      = 1.5
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "*"
period_ns      = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name       = "*"
input_pct  = [2, 40]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5
