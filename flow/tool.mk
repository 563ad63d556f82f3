# ------------------------------------------------------------------
# tool.mk  make targets of the stitcher's block variant
# ------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk, whose block
# arguments and branch-point targets it uses.

TOOL_VARIANT := $(PYTHON) flow/tool_variant.py

# ------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------
# Test case folder, platform and the DFT spec's corners paired with
# signoff's corners of the same Liberty.
packet_buffer_small_CASE     := tests/cases/packet_buffer
packet_buffer_small_PLATFORM := asap7
packet_buffer_CASE           := tests/cases/packet_buffer
packet_buffer_PLATFORM       := asap7
packet_buffer_CORNERS        := slow=SS typical=TT fast=FF
header_parser_small_CASE     := tests/cases/header_parser
header_parser_small_PLATFORM := ihp-sg13g2
header_parser_CASE           := tests/cases/header_parser
header_parser_PLATFORM       := ihp-sg13g2
header_parser_CORNERS        := slow=slow_1p08V_125C typical=typ_1p20V_25C fast=fast_1p32V_m40C
# The kit's cell models are built from primitives and its SRAM models from a
# core module that lies in the PDK alone, so the shift simulation reads both.
header_parser_small_MODELS   := --cell-models $(FLOW_HOME)/platforms/ihp-sg13g2/verilog \
                                --cell-models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
header_parser_MODELS         := $(header_parser_small_MODELS)
# The parser's die is about 1 mm wide, so its pictures are drawn at half a pixel per micron.
header_parser_PICTURE        := --scale 0.5

# The netlist drop and the first release that seeds its plan
packet_buffer_drop_small_CASE     := tests/cases/packet_buffer
packet_buffer_drop_small_PLATFORM := asap7
packet_buffer_drop_small_CORNERS  := $(packet_buffer_CORNERS)
packet_buffer_drop_small_FIRST    := packet_buffer_small
packet_buffer_drop_CASE           := tests/cases/packet_buffer
packet_buffer_drop_PLATFORM       := asap7
packet_buffer_drop_CORNERS        := $(packet_buffer_CORNERS)
packet_buffer_drop_FIRST          := packet_buffer

# The plan's input must be the untouched branch point: every scan input
# tied and no lockup latch, so that no replayed list is stitched over.
define tool_flow
.PHONY: flow-$(1)-tool signoff-$(1)-tool check-$(1)-plan-input flow-$(1)-tool-plan
check-$(1)-plan-input: flow-$(1)-place
	mkdir -p build/flow/$(1)/measure-tool
	$$(PYTHON) measure/plan_input.py --db build/flow/$(1)/results/$$($(1)_PLATFORM)/$(1)/place/3_place.odb \
	  --spec $$($(1)_CASE)/dft/$(1).toml --json build/flow/$(1)/measure-tool/plan_input.json

flow-$(1)-tool: check-$(1)-plan-input $$($(1)_SEED_PLAN)
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS) $$($(1)_SEED_ARGS)

flow-$(1)-tool-plan: check-$(1)-plan-input $$($(1)_SEED_PLAN)
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS) $$($(1)_SEED_ARGS) --until plan

signoff-$(1)-tool: flow-$(1)-tool
	$$(SIGNOFF) signoff/$(1).toml --block $(1) --variant tool --jobs $$(SIGNOFF_CORES) --accept-fail --out build/signoff/$(1)-tool
endef

# A drop's plan is seeded by its first release's plan-stage SCANDEF. Recheck
# reorders only inside sections, so that SCANDEF has the chain membership
# of the first release's final one.
define seed_from
$(1)_SEED      := build/flow/$(2)/scanstitch/plan/$(2).scandef
$(1)_SEED_PLAN := flow-$(2)-tool-plan
$(1)_SEED_ARGS := --seed build/flow/$(2)/scanstitch/plan/$(2).scandef
endef

$(eval $(call seed_from,packet_buffer_drop_small,packet_buffer_small))
$(eval $(call seed_from,packet_buffer_drop,packet_buffer))

$(eval $(call tool_flow,packet_buffer_small))
$(eval $(call tool_flow,packet_buffer))
$(eval $(call tool_flow,header_parser_small))
$(eval $(call tool_flow,header_parser))
$(eval $(call tool_flow,packet_buffer_drop_small))
$(eval $(call tool_flow,packet_buffer_drop))

# The unseeded plan of a drop on the same placement, routed as a reference
# for the seed's wire cost. Bars are judged on the seeded tool variant.
define unseeded_flow
.PHONY: flow-$(1)-tool_unseeded
flow-$(1)-tool_unseeded: check-$(1)-plan-input
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS) --variant tool_unseeded --until route
endef

$(eval $(call unseeded_flow,packet_buffer_drop_small))
$(eval $(call unseeded_flow,packet_buffer_drop))

# ------------------------------------------------------------------
# Bar measurements of the tool variant
# ------------------------------------------------------------------
# As for base, with balance judged, the scan wire against base's, and the
# capture logic against the branch point's netlist. Every measurement runs,
# and the target fails if any of them fails.
define tool_measure
.PHONY: measure-$(1)-tool
measure-$(1)-tool: flow-$(1)-tool flow-$(1)-base
	mkdir -p build/flow/$(1)/measure-tool
	printf 'read_db %s\nwrite_verilog %s\n' build/flow/$(1)/results/$$($(1)_PLATFORM)/$(1)/place/3_place.odb \
	  build/flow/$(1)/measure-tool/branch.v > build/flow/$(1)/measure-tool/branch.tcl
	openroad -no_init -no_splash -exit build/flow/$(1)/measure-tool/branch.tcl
	status=0; \
	$$(PYTHON) measure/scan_wire.py --db $$($(1)_RESULTS)/6_final.odb $$($(1)_MEASURE_ARGS) \
	  --json build/flow/$(1)/measure-tool/scan_wire_base.json \
	  || echo "scan_wire: base's own failures are judged by measure-$(1)-base"; \
	test -s build/flow/$(1)/measure-tool/scan_wire_base.json || status=1; \
	$$(PYTHON) measure/trace_chains.py $$($(1)_TOOL)/6_final.v $$($(1)_TOOL_ARGS) \
	  --json build/flow/$(1)/measure-tool/trace_chains.json || status=1; \
	$$(PYTHON) measure/scan_wire.py --db $$($(1)_TOOL)/6_final.odb $$($(1)_TOOL_ARGS) \
	  --base build/flow/$(1)/measure-tool/scan_wire_base.json --json build/flow/$(1)/measure-tool/scan_wire.json || status=1; \
	$$(PYTHON) measure/lockup_check.py $$($(1)_TOOL)/6_final.v $$($(1)_TOOL_ARGS) \
	  --json build/flow/$(1)/measure-tool/lockup_check.json || status=1; \
	$$(PYTHON) measure/capture_equiv.py $$($(1)_TOOL)/6_final.v build/flow/$(1)/measure-tool/branch.v \
	  --spec $$($(1)_CASE)/dft/$(1).toml --out build/flow/$(1)/measure-tool/capture_equiv || status=1; \
	$$(PYTHON) measure/shift_sim.py $$($(1)_TOOL)/6_final.v $$($(1)_TOOL_ARGS) \
	  --out build/flow/$(1)/measure-tool/shift_sim --run --jobs $$(FLOW_THREADS) $$($(1)_MODELS) || status=1; \
	exit $$$$status
endef

packet_buffer_small_TOOL      := build/flow/packet_buffer_small/results/asap7/packet_buffer_small/tool
packet_buffer_small_TOOL_ARGS := --scandef $(packet_buffer_small_TOOL)/packet_buffer_small.scandef \
                                 --spec $(PACKET_BUFFER)/dft/packet_buffer_small.toml
packet_buffer_TOOL            := build/flow/packet_buffer/results/asap7/packet_buffer/tool
packet_buffer_TOOL_ARGS       := --scandef $(packet_buffer_TOOL)/packet_buffer.scandef \
                                 --spec $(PACKET_BUFFER)/dft/packet_buffer.toml
header_parser_small_TOOL      := build/flow/header_parser_small/results/ihp-sg13g2/header_parser_small/tool
header_parser_small_TOOL_ARGS := --scandef $(header_parser_small_TOOL)/header_parser_small.scandef \
                                 --spec $(header_parser_small_CASE)/dft/header_parser_small.toml
header_parser_TOOL            := build/flow/header_parser/results/ihp-sg13g2/header_parser/tool
header_parser_TOOL_ARGS       := --scandef $(header_parser_TOOL)/header_parser.scandef \
                                 --spec $(header_parser_CASE)/dft/header_parser.toml
packet_buffer_drop_small_TOOL      := build/flow/packet_buffer_drop_small/results/asap7/packet_buffer_drop_small/tool
packet_buffer_drop_small_TOOL_ARGS := --scandef $(packet_buffer_drop_small_TOOL)/packet_buffer_drop_small.scandef \
                                      --spec $(PACKET_BUFFER)/dft/packet_buffer_drop_small.toml
packet_buffer_drop_TOOL            := build/flow/packet_buffer_drop/results/asap7/packet_buffer_drop/tool
packet_buffer_drop_TOOL_ARGS       := --scandef $(packet_buffer_drop_TOOL)/packet_buffer_drop.scandef \
                                      --spec $(PACKET_BUFFER)/dft/packet_buffer_drop.toml

$(eval $(call tool_measure,packet_buffer_small))
$(eval $(call tool_measure,packet_buffer))
$(eval $(call tool_measure,header_parser_small))
$(eval $(call tool_measure,header_parser))
$(eval $(call tool_measure,packet_buffer_drop_small))
$(eval $(call tool_measure,packet_buffer_drop))

# ------------------------------------------------------------------
# Replay of the plan's change list
# ------------------------------------------------------------------
# The tool variant is run up to its plan stage only. The plan's list is
# then replayed strictly on the branch point, and the replayed database
# must wire and place the block as the stitched one does.
define tool_replay
.PHONY: replay-$(1)-plan
replay-$(1)-plan: flow-$(1)-place
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS) --until plan
	rm -rf build/flow/$(1)/replay-plan
	bin/scanstitch replay --db build/flow/$(1)/results/$$($(1)_PLATFORM)/$(1)/place/3_place.odb \
	  --changes build/flow/$(1)/scanstitch/plan/changes.tcl --out build/flow/$(1)/replay-plan
	$$(PYTHON) measure/replay_compare.py --replayed build/flow/$(1)/replay-plan/$(1).odb \
	  --reference build/flow/$(1)/scanstitch/plan/$(1).odb --spec $$($(1)_CASE)/dft/$(1).toml \
	  --json build/flow/$(1)/replay-plan/compare.json
endef

$(eval $(call tool_replay,packet_buffer_small))
$(eval $(call tool_replay,packet_buffer))
$(eval $(call tool_replay,header_parser_small))
$(eval $(call tool_replay,header_parser))

# The recheck's, the hold pass's and the routed hold pass's lists are
# replayed strictly on their own input databases, the tree database after
# its repair, the global route after its repair and the detailed route
# before the eco stage, and must give the database that each pass wrote.
# The variant runs only up to the pass.
define tool_replay_pass
.PHONY: replay-$(1)-$(2)
replay-$(1)-$(2): flow-$(1)-tool-plan
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS) $$($(1)_SEED_ARGS) --until $(5)
	rm -rf build/flow/$(1)/replay-$(2)
	bin/scanstitch replay --db $$($(1)_TOOL)/$(3) \
	  --changes build/flow/$(1)/scanstitch/$(4)/changes.tcl --out build/flow/$(1)/replay-$(2)
	$$(PYTHON) measure/replay_compare.py --replayed build/flow/$(1)/replay-$(2)/$(1).odb \
	  --reference build/flow/$(1)/scanstitch/$(4)/$(1).odb --spec $$($(1)_CASE)/dft/$(1).toml \
	  --json build/flow/$(1)/replay-$(2)/compare.json
endef

$(eval $(call tool_replay_pass,packet_buffer_small,recheck,4_1_cts.odb,cts,recheck))
$(eval $(call tool_replay_pass,packet_buffer_small,hold,5_1_grt_repaired.odb,grt,hold))
$(eval $(call tool_replay_pass,packet_buffer,recheck,4_1_cts.odb,cts,recheck))
$(eval $(call tool_replay_pass,packet_buffer,hold,5_1_grt_repaired.odb,grt,hold))
$(eval $(call tool_replay_pass,header_parser,recheck,4_1_cts.odb,cts,recheck))
$(eval $(call tool_replay_pass,header_parser,hold,5_1_grt_repaired.odb,grt,hold))
$(foreach block,packet_buffer_small packet_buffer header_parser_small header_parser packet_buffer_drop_small packet_buffer_drop, \
  $(eval $(call tool_replay_pass,$(block),eco,5_2_route_unfixed.odb,route,eco)))

# ------------------------------------------------------------------
# Drop-mode replay of the first release's lists
# ------------------------------------------------------------------
# Each list of the first release is replayed in drop mode on a scratch
# copy of the drop's database at the same stage, and only the replay's
# report and log are kept. The first release's variant runs only up to the
# pass that wrote the list. A replay exits 1 when it skipped a command, which
# is expected here; anything above fails the target.
# The plan's replay also shows that the plan-input check fails on a
# database with a replayed list, as it must.
define drop_replay
.PHONY: replay-drop-$(1)-$(2)
replay-drop-$(1)-$(2): $(6) flow-$$($(1)_FIRST)-place
	$$(TOOL_VARIANT) $$($$($(1)_FIRST)_ARGS) --threads $$(FLOW_THREADS) --until $(5)
	rm -rf build/flow/$(1)/replay-drop-$(2)
	mkdir -p build/flow/$(1)/replay-drop-$(2)
	cp $(3) build/flow/$(1)/replay-drop-$(2)/scratch.odb
	status=0; \
	bin/scanstitch replay --drop --db build/flow/$(1)/replay-drop-$(2)/scratch.odb \
	  --changes build/flow/$$($(1)_FIRST)/scanstitch/$(4)/changes.tcl --out build/flow/$(1)/replay-drop-$(2)/out \
	  > build/flow/$(1)/replay-drop-$(2)/replay.log 2>&1 || status=$$$$?; \
	tail -1 build/flow/$(1)/replay-drop-$(2)/replay.log; \
	if [ $$$$status -gt 1 ]; then echo "replay exited with $$$$status"; exit 1; fi; \
	if [ $(2) = plan ]; then \
	  check=0; \
	  $$(PYTHON) measure/plan_input.py --db build/flow/$(1)/replay-drop-$(2)/out/$$($(1)_FIRST).odb \
	    --spec $$($(1)_CASE)/dft/$(1).toml --json build/flow/$(1)/replay-drop-$(2)/plan_input.json || check=$$$$?; \
	  if [ $$$$check -ne 1 ]; then echo "plan_input.py passed a replayed database (exit $$$$check)"; exit 1; fi; \
	fi
	cp build/flow/$(1)/replay-drop-$(2)/out/report.json build/flow/$(1)/replay-drop-$(2)/out/report.txt \
	  build/flow/$(1)/replay-drop-$(2)/
	cp build/flow/$$($(1)_FIRST)/scanstitch/$(4)/changes.tcl build/flow/$(1)/replay-drop-$(2)/changes.tcl
	rm -rf build/flow/$(1)/replay-drop-$(2)/out build/flow/$(1)/replay-drop-$(2)/scratch.odb
endef

# Applied and skipped commands of the three replays, with each reason by kind
define drop_replay_record
.PHONY: record-$(1)-replay
record-$(1)-replay: replay-drop-$(1)-plan replay-drop-$(1)-recheck replay-drop-$(1)-hold
	$$(PYTHON) flow/replay_record.py --block $(1) \
	  $$(foreach stage,plan recheck hold,--stage $$(stage)=build/flow/$(1)/replay-drop-$$(stage)/changes.tcl=build/flow/$(1)/replay-drop-$$(stage)/report.json) \
	  --json runs/$(1)-replay.json --text runs/$(1)-replay.txt
endef

$(foreach block,packet_buffer_drop_small packet_buffer_drop,$(eval \
  $(call drop_replay,$(block),plan,build/flow/$(block)/results/asap7/$(block)/place/3_place.odb,plan,plan,flow-$(block)-place)))
$(foreach block,packet_buffer_drop_small packet_buffer_drop,$(eval \
  $(call drop_replay,$(block),recheck,$($(block)_TOOL)/4_1_cts.odb,cts,recheck,flow-$(block)-tool)))
$(foreach block,packet_buffer_drop_small packet_buffer_drop,$(eval \
  $(call drop_replay,$(block),hold,$($(block)_TOOL)/5_1_grt_repaired.odb,grt,hold,flow-$(block)-tool)))
$(eval $(call drop_replay_record,packet_buffer_drop_small))
$(eval $(call drop_replay_record,packet_buffer_drop))

# ------------------------------------------------------------------
# Seed record of a drop
# ------------------------------------------------------------------
# Both drop variants' routed scan wire, then the seeded plan against the
# unseeded one on the same placement. The unseeded variant stops after its
# detailed route, so both are measured on that route, ahead of the eco stage.
define seed_record
.PHONY: record-$(1)-seed
record-$(1)-seed: flow-$(1)-tool flow-$(1)-tool_unseeded
	mkdir -p build/flow/$(1)/measure-seed
	status=0; \
	$$(PYTHON) measure/scan_wire.py --db $$($(1)_TOOL)/5_2_route_unfixed.odb $$($(1)_TOOL_ARGS) \
	  --json build/flow/$(1)/measure-seed/scan_wire_seeded.json || status=1; \
	$$(PYTHON) measure/scan_wire.py --db build/flow/$(1)/results/asap7/$(1)/tool_unseeded/5_2_route_unfixed.odb \
	  --scandef build/flow/$(1)/results/asap7/$(1)/tool_unseeded/$(1).scandef --spec $$($(1)_CASE)/dft/$(1).toml \
	  --json build/flow/$(1)/measure-seed/scan_wire_unseeded.json || status=1; \
	$$(PYTHON) flow/seed_record.py --spec $$($(1)_CASE)/dft/$(1).toml --seed $$($(1)_SEED) \
	  --seeded-scandef build/flow/$(1)/scanstitch/plan/$(1).scandef \
	  --seeded-report build/flow/$(1)/scanstitch/plan/report.json \
	  --seeded-wire build/flow/$(1)/measure-seed/scan_wire_seeded.json \
	  --unseeded-scandef build/flow/$(1)/scanstitch_tool_unseeded/plan/$(1).scandef \
	  --unseeded-report build/flow/$(1)/scanstitch_tool_unseeded/plan/report.json \
	  --unseeded-wire build/flow/$(1)/measure-seed/scan_wire_unseeded.json \
	  --json runs/$(1)-seed.json --text runs/$(1)-seed.txt || status=1; \
	exit $$$$status
endef

$(eval $(call seed_record,packet_buffer_drop_small))
$(eval $(call seed_record,packet_buffer_drop))

# ------------------------------------------------------------------
# Run records of the tool variant
# ------------------------------------------------------------------
# Signoff's figures with TNS and counts, the chains drawn on the branch
# point, bar 4 against base within the rerun's band, the worst functional
# endpoints of both, and the guard band measured from the hold pass.
define tool_record
.PHONY: record-$(1)-tool record-$(1)-margin record-picture-$(1)
record-picture-$(1): flow-$(1)-base
	$$(PYTHON) flow/placement_png.py build/flow/$(1)/place_figures.json runs/$(1)_place.png $$($(1)_PICTURE) \
	  --odb build/flow/$(1)/results/$$($(1)_PLATFORM)/$(1)/place/3_place.odb \
	  --spec $$($(1)_CASE)/dft/$(1).toml --scandef $$($(1)_RESULTS)/$(1).scandef

record-$(1)-tool: signoff-$(1)-tool record-$(1) record-$(1)-rerun record-picture-$(1)
	$$(PYTHON) flow/run_figures.py build/signoff/$(1)-tool --output runs/$(1)-tool.figures.json
	$$(PYTHON) flow/placement_png.py build/flow/$(1)/place_figures.json runs/$(1)_tool_place.png $$($(1)_PICTURE) \
	  --scandef $$($(1)_TOOL)/$(1).scandef
	$$(PYTHON) measure/nothing_worse.py runs/$(1)-base.figures.json runs/$(1)-rerun.figures.json \
	  runs/$(1)-tool.figures.json --json runs/$(1)-tool.nothing_worse.json; \
	status=$$$$?; \
	$$(PYTHON) measure/endpoint_compare.py build/signoff/$(1)-base build/signoff/$(1)-tool \
	  --json runs/$(1)-tool.endpoints.json --text runs/$(1)-tool.endpoints.txt || status=1; \
	$$(PYTHON) flow/guard_band.py --sessions build/flow/$(1)/scanstitch/grt/sessions \
	  --signoff build/signoff/$(1)-tool/timing/shift $$(foreach pair,$$($(1)_CORNERS),--corner $$(pair)) \
	  --guard $$$$($$(PYTHON) -c 'import tomllib; print(tomllib.load(open("$$($(1)_CASE)/dft/$(1).toml", "rb"))["shift"]["hold_guard_ns"])') \
	  --port-guard $$$$($$(PYTHON) -c 'import tomllib; shift = tomllib.load(open("$$($(1)_CASE)/dft/$(1).toml", "rb"))["shift"]; print(shift.get("port_hold_guard_ns", shift["hold_guard_ns"]))') \
	  --plan build/flow/$(1)/scanstitch/grt/plan.json \
	  --json runs/$(1)-tool.guard_band.json || status=1; \
	exit $$$$status

# The functional margin of the DFT spec: base's endpoint slacks on its
# stitched placement against signoff's, at every corner.
record-$(1)-margin: signoff-$(1)-base
	$$(PYTHON) flow/functional_margin.py --odb $$($(1)_RESULTS)/3_place.odb \
	  --final $$($(1)_RESULTS)/6_final.odb --spec $$($(1)_CASE)/dft/$(1).toml --signoff build/signoff/$(1)-base/timing/func \
	  $$(foreach pair,$$($(1)_CORNERS),--corner $$(pair)) --jobs $$(FLOW_THREADS) \
	  --json runs/$(1)-base.margin.json
endef

$(eval $(call tool_record,packet_buffer))
$(eval $(call tool_record,header_parser))
$(eval $(call tool_record,packet_buffer_drop_small))
$(eval $(call tool_record,packet_buffer_drop))

define rerun_record
.PHONY: record-$(1)-rerun
record-$(1)-rerun: signoff-$(1)-rerun
	$$(PYTHON) flow/run_figures.py build/signoff/$(1)-rerun --output runs/$(1)-rerun.figures.json
endef

$(eval $(call rerun_record,packet_buffer_drop_small))
$(eval $(call rerun_record,packet_buffer_drop))

$(eval $(call tester_hold,packet_buffer_drop_small,rerun))
$(eval $(call tester_hold,packet_buffer_drop_small,tool))
$(eval $(call tester_hold,packet_buffer_drop,tool))

# Every result of the project from committed files: both blocks' base, the
# full block's rerun and tool variant, their signoff, measurements and
# records.
# The plan's replay runs the tool variant's plan stage, so it waits for
# the tool variant rather than run beside it.
# Base's measurements fail on the stock stitch's own faults (chain 11 and
# its three rising-to-falling links), so that failure is reported and does
# not stop the rest; their JSON files under build/flow/BLOCK/measure say
# which measurement failed.
# The tool variant's record comes last because it fails while bar 4 fails,
# after writing every file, and that must not skip the replay.
# Every result of the header parser from committed files, in the same
# order as the packet buffer's below.
.PHONY: results-header_parser
results-header_parser: signoff-header_parser-base signoff-header_parser-rerun signoff-header_parser-tool \
                       record-picture-header_parser record-header_parser-margin measure-header_parser-tool
	$(MAKE) replay-header_parser-plan
	$(MAKE) replay-header_parser-recheck
	$(MAKE) replay-header_parser-hold
	$(MAKE) replay-header_parser-eco
	-$(MAKE) measure-header_parser-base
	$(MAKE) record-header_parser-tool

# Every result of a netlist drop from committed files. The first release's
# variant is run only up to the passes whose lists are replayed, and those
# replays come before the drop's. The replays and records run one after
# another, since several of them run the first release's variant, and each
# runs even when one before it failed; the target then fails at the end.
# Base's measurements fail on the stock stitch's own faults and are only
# reported.
define drop_results
.PHONY: results-$(1)
results-$(1): signoff-$(1)-base signoff-$(1)-rerun signoff-$(1)-tool flow-$(1)-tool_unseeded \
              record-picture-$(1) record-$(1)-margin
	status=0; \
	$$(MAKE) measure-$(1)-tool || status=1; \
	$$(MAKE) tester-hold-$(1)-base || status=1; \
	$$(MAKE) tester-hold-$(1)-rerun || status=1; \
	$$(MAKE) tester-hold-$(1)-tool || status=1; \
	$$(MAKE) replay-$$($(1)_FIRST)-recheck || status=1; \
	$$(MAKE) replay-$$($(1)_FIRST)-hold || status=1; \
	$$(MAKE) record-$(1)-replay || status=1; \
	$$(MAKE) measure-$(1)-base || echo "base's measurements failed, see build/flow/$(1)/measure"; \
	$$(MAKE) record-$(1)-seed || status=1; \
	$$(MAKE) record-$(1)-tool || status=1; \
	exit $$$$status
endef

$(eval $(call drop_results,packet_buffer_drop_small))
$(eval $(call drop_results,packet_buffer_drop))

.NOTPARALLEL: record-packet_buffer_drop_small-replay record-packet_buffer_drop-replay

.PHONY: results
results: flow-all signoff-packet_buffer-tool record-picture-packet_buffer record-packet_buffer-margin \
         measure-packet_buffer-tool
	$(MAKE) replay-packet_buffer-plan
	-$(MAKE) measure-packet_buffer-base
	$(MAKE) record-packet_buffer-tool
