# ------------------------------------------------------------------
# common.mk  ORFS settings shared by both header parser sizes
# ------------------------------------------------------------------
# PROJECT_ROOT is given on the make command line by flow/stage.py.

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
export PLATFORM              = ihp-sg13g2
export HEADER_PARSER_DIR     = $(PROJECT_ROOT)/tests/cases/header_parser
export VERILOG_FILES        ?= $(sort $(wildcard $(HEADER_PARSER_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS  = $(HEADER_PARSER_DIR)/rtl
export SYNTH_HDL_FRONTEND    = slang
export FLOW_SCRIPTS          = $(PROJECT_ROOT)/flow/orfs
export KIT_SCRIPTS           = $(FLOW_SCRIPTS)/ihp

# Base flow constraints: both modes' clocks, test_mode and scan_en free.
export SDC_FILE             ?= $(HEADER_PARSER_DIR)/sdc/flow.sdc
export FLOW_SDC_FILE         = $(SDC_FILE)

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------
# The flow reads run-time copies of the SRAM Liberty views, whose output
# capacitance limit the kit gives in farads under a unit of pF. The copies
# are made whenever make reads this file, which ORFS does before it sets
# PLATFORM_DIR, so the kit folder is found from ORFS's own Makefile.
KIT_LIB                     := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))/platforms/$(PLATFORM)/lib
SRAM_LIB                    := $(or $(WORK_HOME),$(CURDIR))/kit
SRAM_VIEWS                  := $(foreach sram,$(SRAMS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
                                 $(KIT_LIB)/$(sram)_$(corner).lib))
ifneq ($(shell python3 $(PROJECT_ROOT)/flow/orfs/ihp/sram_lib.py --out $(SRAM_LIB) $(SRAM_VIEWS)),ok)
  $(error flow/orfs/ihp/sram_lib.py could not copy the SRAM views)
endif
export ADDITIONAL_LEFS       = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS        = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS   = $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
# The slang frontend blackboxes the cells of every Liberty file while this
# list is not empty, which lets the RTL instantiate kit cells by name.
export ADDITIONAL_LIBS       = $(ADDITIONAL_TYP_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# The speed script of ABC gives slower logic on this kit than the area
# script, and its buffers are removed again at the floorplan.
export ABC_AREA              = 1
export REMOVE_ABC_BUFFERS    = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export SYNTH_INPUTS          = $(KIT_SCRIPTS)/sram_lib.py

# ------------------------------------------------------------------
# Sign-off corners
# ------------------------------------------------------------------
# The fast SRAM view is characterized at -55 C, the nearest to the cells'
# -40 C that the kit serves.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The scan swap runs after the core is sized and takes each flop from 49
# to 64 um2, so the utilization given in config.mk ends near 65% once
# swapped. The core margin leaves room for the platform's supply ring.
export CORE_MARGIN           = 17.5
export MACRO_PLACEMENT_TCL   = $(HEADER_PARSER_DIR)/flow/macro_place.tcl
# The halo is also the one that the macro placer checks its fit with,
# after macro_place.tcl has fixed every macro.
export MACRO_PLACE_HALO      = 12 12
export PDN_TCL               = $(HEADER_PARSER_DIR)/flow/pdn.tcl
export MAKE_TRACKS           = $(HEADER_PARSER_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL         = $(HEADER_PARSER_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL    = $(KIT_SCRIPTS)/scan_replace.tcl
export SCAN_ENABLE_PORT      = scan_en
export DONT_TOUCH_PATTERN    = *_sync*

# The scan ports keep the positions written in scan_pins.tcl. The pin
# placer places the other ports around them.
export IO_CONSTRAINTS        = $(HEADER_PARSER_DIR)/flow/scan_pins.tcl
export FLOORPLAN_INPUTS      = $(MAKE_TRACKS) $(FASTROUTE_TCL) $(IO_CONSTRAINTS)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY         = 0.70

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well, at its leaves and
# at its root.
export CTS_CLUSTER_SIZE      = 8
export CTS_BUF_DISTANCE      = 100
export PRE_CTS_TCL           = $(KIT_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL          = $(KIT_SCRIPTS)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(KIT_SCRIPTS)/post_grt.tcl
export SRAM_CLOCK_PIN        = A_CLK
export PORT_BUFFER_CELL      = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN     = 0.03
export SETUP_SLACK_MARGIN    = 0
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------
# Stock stitch
# ------------------------------------------------------------------
# The kit's cells for flow/stock_stitch_cells.tcl. Scan pins are clock,
# scan input and scan enable. Buffers are given as patterns, since the
# placement's repair uses every drive strength.
export STOCK_STITCH_TCL      = $(PROJECT_ROOT)/flow/stock_stitch_cells.tcl
export STITCH_LIB_FILES      = $(SLOW_LIB_FILES)
export STITCH_SCAN_MASTERS   = sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
export STITCH_SCAN_PINS      = CLK SCD SCE
export STITCH_BUFFER_MASTERS = sg13g2_buf_*
export STITCH_BUFFER_PINS    = A X
export STITCH_TIE_MASTERS    = sg13g2_tiehi sg13g2_tielo
export STITCH_RC_FILE        = $(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------
# Cells barred from synthesis and repair
# ------------------------------------------------------------------
# flow/stage.py passes this as DONT_USE_CELLS on make's command line, which
# replaces the platform's list, so the platform's cells are repeated here.
export BLOCK_DONT_USE        = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
