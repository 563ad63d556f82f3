# ------------------------------------------------------------------
# config_small.mk  ORFS settings of the reduced packet buffer drop
# ------------------------------------------------------------------
export DESIGN_NAME           = packet_buffer_drop_small
export DESIGN_NICKNAME       = packet_buffer_drop_small
export SYNTH_PERIOD_PS       = 1000
export CORE_UTILIZATION      = 60
export PIN_TABLE             = $(PROJECT_ROOT)/tests/cases/packet_buffer/flow_drop/pins_small.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
