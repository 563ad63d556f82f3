# ------------------------------------------------------------------
# config.mk  ORFS settings of the full packet buffer drop
# ------------------------------------------------------------------
export DESIGN_NAME           = packet_buffer_drop
export DESIGN_NICKNAME       = packet_buffer_drop
export SYNTH_PERIOD_PS       = 1000
export CORE_UTILIZATION      = 58
export PIN_TABLE             = $(PROJECT_ROOT)/tests/cases/packet_buffer/flow_drop/pins.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
