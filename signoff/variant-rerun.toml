# ------------------------------------------------------------------
# variant-rerun.toml  sign-off additions for the rerun variant
# ------------------------------------------------------------------
# The stock stitch adds no latch or other cell that needs listing.
