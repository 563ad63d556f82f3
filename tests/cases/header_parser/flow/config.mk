# ------------------------------------------------------------------
# config.mk  ORFS settings of the full header parser
# ------------------------------------------------------------------
export DESIGN_NAME           = header_parser
export DESIGN_NICKNAME       = header_parser
export SRAMS                 = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export CORE_UTILIZATION      = 58
# The SRAM band leaves a channel of about 120 um at either end, through
# which every vertical route between the two islands passes. At 0.8 the
# channels were 86 um and global routing overflowed at the band's corners.
export CORE_ASPECT_RATIO     = 0.7

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
