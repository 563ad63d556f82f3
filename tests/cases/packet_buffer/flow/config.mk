# ------------------------------------------------------------------
# config.mk  ORFS settings of the full packet buffer
# ------------------------------------------------------------------
export DESIGN_NAME           = packet_buffer
export DESIGN_NICKNAME       = packet_buffer
export SYNTH_PERIOD_PS       = 1000
export CORE_UTILIZATION      = 58

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
