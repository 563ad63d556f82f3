# ------------------------------------------------------------------
# common.mk  ORFS settings shared by both sizes of the netlist drop
# ------------------------------------------------------------------
# The drop takes every setting of the first release from its common.mk
# and replaces only its sources, its constraints, the pin positions and
# the clock tree's leaf clusters. PROJECT_ROOT is given on the make command
# line by flow/stage.py.

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
# The unchanged modules are read from rtl/, the changed ones and both top
# levels from rtl_drop/. Both are set ahead of the first release's
# settings, which only give them a default.
PACKET_BUFFER_DIR           := $(PROJECT_ROOT)/tests/cases/packet_buffer
export VERILOG_FILES         = $(addprefix $(PACKET_BUFFER_DIR)/rtl/,test_clock_mux.sv cdc_sync.sv cdc_fifo.sv free_list.sv pacer.sv) \
                               $(sort $(wildcard $(PACKET_BUFFER_DIR)/rtl_drop/*.sv))
export SDC_FILE              = $(PACKET_BUFFER_DIR)/sdc_drop/flow.sdc

include $(PACKET_BUFFER_DIR)/flow/common.mk

export VERILOG_INCLUDE_DIRS  = $(PACKET_BUFFER_DIR)/rtl_drop

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Every pin of the first release keeps its edge and its place along it,
# and each pN_out_pause sits beside pN_out_ready. PIN_TABLE is set by each
# size. With every pin placed, ORFS skips its global placement for pins
# and its pin placer finds nothing to place.
export IO_CONSTRAINTS        = $(FLOW_SCRIPTS)/fixed_pins.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# Signoff bounds register clock pin slew at 60 ps at the typical corner.
# The tree builder reads no SDC transition limit, so the leaf clusters are
# bounded instead. The first release's tree chose clusters of 10 sinks over
# up to 50 um, and its one miss (70 ps at TT) was a leaf of 14 sinks over
# 11 by 26 um.
export CTS_CLUSTER_SIZE      = 10
export CTS_CLUSTER_DIAMETER  = 25
