# ------------------------------------------------------------------
# config_small.mk  ORFS settings of the reduced packet buffer
# ------------------------------------------------------------------
export DESIGN_NAME           = packet_buffer_small
export DESIGN_NICKNAME       = packet_buffer_small
export SYNTH_PERIOD_PS       = 1000
export CORE_UTILIZATION      = 60

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
