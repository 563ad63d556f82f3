# ------------------------------------------------------------------
# flow.mk  make targets of the block flows and their sign-off runs
# ------------------------------------------------------------------
# Included by the top-level Makefile. Stages rerun only when the content
# of their inputs changes (flow/stage.py keeps a stamp per stage), so each
# target is cheap once its results are current.

FLOW_THREADS   ?= 5
RERUN_THREADS  ?= 4
SIGNOFF_CORES  ?= 5
PYTHON         ?= python3
STAGE          := $(PYTHON) flow/stage.py
SIGNOFF        := $(PYTHON) flow/signoff_run.py
PACKET_BUFFER  := tests/cases/packet_buffer
HEADER_PARSER  := tests/cases/header_parser

# ------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------
packet_buffer_small_ARGS := --config $(PACKET_BUFFER)/flow/config_small.mk \
                            --dft $(PACKET_BUFFER)/dft/packet_buffer_small.toml
packet_buffer_ARGS       := --config $(PACKET_BUFFER)/flow/config.mk \
                            --dft $(PACKET_BUFFER)/dft/packet_buffer.toml
header_parser_small_ARGS := --config $(HEADER_PARSER)/flow/config_small.mk \
                            --dft $(HEADER_PARSER)/dft/header_parser_small.toml
header_parser_ARGS       := --config $(HEADER_PARSER)/flow/config.mk \
                            --dft $(HEADER_PARSER)/dft/header_parser.toml

# The netlist drop, at the first release's settings with its own sources,
# constraints and pin table.
packet_buffer_drop_small_ARGS := --config $(PACKET_BUFFER)/flow_drop/config_small.mk \
                                 --dft $(PACKET_BUFFER)/dft/packet_buffer_drop_small.toml
packet_buffer_drop_ARGS       := --config $(PACKET_BUFFER)/flow_drop/config.mk \
                                 --dft $(PACKET_BUFFER)/dft/packet_buffer_drop.toml

# flow-BLOCK-place is the branch point, the placed and scan-swapped
# database that every variant starts from.
define block_flow
.PHONY: flow-$(1)-place flow-$(1)-base flow-$(1)-rerun signoff-$(1)-base signoff-$(1)-rerun
flow-$(1)-place:
	$$(STAGE) $$($(1)_ARGS) --variant place --threads $$(FLOW_THREADS)

flow-$(1)-base: flow-$(1)-place
	$$(STAGE) $$($(1)_ARGS) --variant base --threads $$(FLOW_THREADS)

flow-$(1)-rerun: flow-$(1)-place
	$$(STAGE) $$($(1)_ARGS) --variant rerun --threads $$(RERUN_THREADS)

signoff-$(1)-base: flow-$(1)-base
	$$(SIGNOFF) signoff/$(1).toml --block $(1) --variant base --jobs $$(SIGNOFF_CORES) --accept-fail --out build/signoff/$(1)-base

signoff-$(1)-rerun: flow-$(1)-rerun
	$$(SIGNOFF) signoff/$(1).toml --block $(1) --variant rerun --jobs $$(SIGNOFF_CORES) --accept-fail --out build/signoff/$(1)-rerun

# The stock stitch is measured like any other: chains against the SCANDEF,
# routed scan wire, lockup rules and a shift simulation. Every measurement
# runs, and the target fails if any of them fails. Base chains are not
# balanced, so the trace leaves balance unjudged.
.PHONY: measure-$(1)-base
measure-$(1)-base: flow-$(1)-base
	mkdir -p build/flow/$(1)/measure
	status=0; \
	$$(PYTHON) measure/trace_chains.py $$($(1)_RESULTS)/6_final.v $$($(1)_MEASURE_ARGS) \
	  --allow-unbalanced --json build/flow/$(1)/measure/trace_chains.json || status=1; \
	$$(PYTHON) measure/scan_wire.py --db $$($(1)_RESULTS)/6_final.odb $$($(1)_MEASURE_ARGS) \
	  --json build/flow/$(1)/measure/scan_wire.json || status=1; \
	$$(PYTHON) measure/lockup_check.py $$($(1)_RESULTS)/6_final.v $$($(1)_MEASURE_ARGS) \
	  --json build/flow/$(1)/measure/lockup_check.json || status=1; \
	$$(PYTHON) measure/shift_sim.py $$($(1)_RESULTS)/6_final.v $$($(1)_MEASURE_ARGS) \
	  --out build/flow/$(1)/measure/shift_sim --run $$($(1)_MODELS) || status=1; \
	exit $$$$status
endef

# ------------------------------------------------------------------
# Run records
# ------------------------------------------------------------------
# The generated files of runs/: the hashed sources and signoff's figures with
# TNS and violation counts of each block, and the full block's branch point
# drawn with its base chains.
define block_record
.PHONY: record-$(1)
record-$(1): signoff-$(1)-base
	$$(PYTHON) flow/freeze.py $(1)
	$$(PYTHON) flow/run_figures.py build/signoff/$(1)-base --output runs/$(1)-base.figures.json
endef

$(eval $(call block_record,packet_buffer_small))
$(eval $(call block_record,packet_buffer))
$(eval $(call block_record,header_parser_small))
$(eval $(call block_record,header_parser))
$(eval $(call block_record,packet_buffer_drop_small))
$(eval $(call block_record,packet_buffer_drop))

.PHONY: record-packet_buffer-rerun record-header_parser-rerun
record-packet_buffer-rerun: signoff-packet_buffer-rerun
	$(PYTHON) flow/run_figures.py build/signoff/packet_buffer-rerun --output runs/packet_buffer-rerun.figures.json

record-header_parser-rerun: signoff-header_parser-rerun
	$(PYTHON) flow/run_figures.py build/signoff/header_parser-rerun --output runs/header_parser-rerun.figures.json

packet_buffer_small_RESULTS      := build/flow/packet_buffer_small/results/asap7/packet_buffer_small/base
packet_buffer_small_MEASURE_ARGS := --scandef $(packet_buffer_small_RESULTS)/packet_buffer_small.scandef \
                                    --spec $(PACKET_BUFFER)/dft/packet_buffer_small.toml
packet_buffer_RESULTS            := build/flow/packet_buffer/results/asap7/packet_buffer/base
packet_buffer_MEASURE_ARGS       := --scandef $(packet_buffer_RESULTS)/packet_buffer.scandef \
                                    --spec $(PACKET_BUFFER)/dft/packet_buffer.toml
packet_buffer_drop_small_RESULTS      := build/flow/packet_buffer_drop_small/results/asap7/packet_buffer_drop_small/base
packet_buffer_drop_small_MEASURE_ARGS := --scandef $(packet_buffer_drop_small_RESULTS)/packet_buffer_drop_small.scandef \
                                         --spec $(PACKET_BUFFER)/dft/packet_buffer_drop_small.toml
packet_buffer_drop_RESULTS            := build/flow/packet_buffer_drop/results/asap7/packet_buffer_drop/base
packet_buffer_drop_MEASURE_ARGS       := --scandef $(packet_buffer_drop_RESULTS)/packet_buffer_drop.scandef \
                                         --spec $(PACKET_BUFFER)/dft/packet_buffer_drop.toml

header_parser_small_RESULTS      := build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/base
header_parser_small_MEASURE_ARGS := --scandef $(header_parser_small_RESULTS)/header_parser_small.scandef \
                                    --spec $(HEADER_PARSER)/dft/header_parser_small.toml
header_parser_RESULTS            := build/flow/header_parser/results/ihp-sg13g2/header_parser/base
header_parser_MEASURE_ARGS       := --scandef $(header_parser_RESULTS)/header_parser.scandef \
                                    --spec $(HEADER_PARSER)/dft/header_parser.toml

$(eval $(call block_flow,packet_buffer_small))
$(eval $(call block_flow,packet_buffer))
$(eval $(call block_flow,header_parser_small))
$(eval $(call block_flow,header_parser))
$(eval $(call block_flow,packet_buffer_drop_small))
$(eval $(call block_flow,packet_buffer_drop))

# Shift hold behind every tester input of a variant, timed on its signoff
# run's layout and parasitics. The drop's flow constraints carry the
# tester's hold budget, so its stock repair must leave none of these
# endpoints below zero.
define tester_hold
.PHONY: tester-hold-$(1)-$(2)
tester-hold-$(1)-$(2): signoff-$(1)-$(2)
	mkdir -p build/flow/$(1)/measure
	$$(PYTHON) flow/tester_hold.py --spec $$(PACKET_BUFFER)/dft/$(1).toml --signoff build/signoff/$(1)-$(2) \
	  --corner slow=SS --corner typical=TT --corner fast=FF --json build/flow/$(1)/measure/tester_hold_$(2).json
endef

$(eval $(call tester_hold,packet_buffer_drop_small,base))
$(eval $(call tester_hold,packet_buffer_drop,base))
$(eval $(call tester_hold,packet_buffer_drop,rerun))

# ------------------------------------------------------------------
# Everything
# ------------------------------------------------------------------
# The CI block runs base alone. The full block runs base and rerun side by
# side under make -j2 or more, once its branch point is built. They are
# prerequisites rather than a second make, which would start a signoff run
# that a record target of the same make has started already.
.PHONY: flow-ci flow-full flow-parser flow-all
flow-ci: signoff-packet_buffer_small-base

flow-full: signoff-packet_buffer-base signoff-packet_buffer-rerun

# The parser's base and rerun run side by side under make -j2 as well.
flow-parser: signoff-header_parser_small-base signoff-header_parser-base signoff-header_parser-rerun

flow-all: flow-ci flow-full
