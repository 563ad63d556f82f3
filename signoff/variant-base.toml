# ------------------------------------------------------------------
# variant-base.toml  sign-off additions for the base variant
# ------------------------------------------------------------------
# The stock stitch adds no latch or other cell that needs listing.
