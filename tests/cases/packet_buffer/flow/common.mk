# ------------------------------------------------------------------
# common.mk  ORFS settings shared by both packet buffer sizes
# ------------------------------------------------------------------
# PROJECT_ROOT is given on the make command line by flow/stage.py.

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
export PLATFORM              = asap7
export PACKET_BUFFER_DIR     = $(PROJECT_ROOT)/tests/cases/packet_buffer
export VERILOG_FILES        ?= $(sort $(wildcard $(PACKET_BUFFER_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS  = $(PACKET_BUFFER_DIR)/rtl
export SYNTH_HDL_FRONTEND    = slang
export FLOW_SCRIPTS          = $(PROJECT_ROOT)/flow/orfs

# Base flow constraints: both modes' clocks, test_mode and scan_en free.
export SDC_FILE             ?= $(PACKET_BUFFER_DIR)/sdc/flow.sdc
export FLOW_SDC_FILE         = $(SDC_FILE)

export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = $(SYNTH_PERIOD_PS)

# ------------------------------------------------------------------
# Sign-off corners
# ------------------------------------------------------------------
# The SRAM ships a single typical view, so both corners read it. The SDCs
# derate its cell delays by 10% either way.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The scan swap runs after the core is sized and adds about a tenth of the
# cell area, so the utilization given here ends near 65% once swapped.
export CORE_ASPECT_RATIO     = 1
export CORE_MARGIN           = 2
export MACRO_PLACEMENT_TCL   = $(PACKET_BUFFER_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO      = 2 2
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl
export SCAN_ENABLE_PORT      = scan_en
export DONT_TOUCH_PATTERN    = *_sync*

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY         = 0.70
# Timing-driven global placement stops on an assertion in its buffer
# removal step (std::vector index out of range in sta::Delay) on this
# block, so placement is driven by wire length and congestion only.
export GPL_TIMING_DRIVEN     = 0
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN     = 15
export SETUP_SLACK_MARGIN    = 0
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------
# Routing and finish
# ------------------------------------------------------------------
export MAX_ROUTING_LAYER     = M7
export GDS_ALLOW_EMPTY       = fakeram.*

# ------------------------------------------------------------------
# Cells barred from synthesis and repair
# ------------------------------------------------------------------
# flow/stage.py passes this as DONT_USE_CELLS on make's command line, since
# the platform overwrites the variable. DFFHQx4 and DFFLQx4 have Q outputs
# and no scan twin, so synthesis must map to the QN flops.
export BLOCK_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
