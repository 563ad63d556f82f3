# ------------------------------------------------------------------
# variant-tool.toml  sign-off additions for the tool variant
# ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scanstitch_lockup_*"]
reason = "lockup latches (DLLx1, DHLx1) that the stitcher puts where a chain crosses a clock domain or edge"
