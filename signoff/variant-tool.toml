# ------------------------------------------------------------------
# variant-tool.toml  sign-off additions for the tool variant
# ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scanstitch_lockup_*"]
reason = "lockup latches, the DFT spec's lockup_high and lockup_low, that the stitcher puts where a chain crosses a clock domain or edge"
