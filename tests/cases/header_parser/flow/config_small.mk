# ------------------------------------------------------------------
# config_small.mk  ORFS settings of the reduced header parser
# ------------------------------------------------------------------
export DESIGN_NAME           = header_parser_small
export DESIGN_NICKNAME       = header_parser_small
export SRAMS                 = RM_IHPSG13_1P_256x64_c2_bm_bist
export CORE_UTILIZATION      = 58
# The SRAM is 784 um wide, so the core is wider than it is tall.
export CORE_ASPECT_RATIO     = 0.3

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
