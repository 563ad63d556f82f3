# ------------------------------------------------------------------
# tool.mk  make targets of the stitcher's block variant
# ------------------------------------------------------------------
# Included by the top-level Makefile after flow/flow.mk, whose block
# arguments and branch-point targets it uses.

TOOL_VARIANT := $(PYTHON) flow/tool_variant.py

define tool_flow
.PHONY: flow-$(1)-tool signoff-$(1)-tool
flow-$(1)-tool: flow-$(1)-place
	$$(TOOL_VARIANT) $$($(1)_ARGS) --threads $$(FLOW_THREADS)

signoff-$(1)-tool: flow-$(1)-tool
	signoff run signoff/$(1).toml -D variant=tool -j $$(SIGNOFF_CORES) --out build/signoff/$(1)-tool
endef

$(eval $(call tool_flow,packet_buffer_small))
$(eval $(call tool_flow,packet_buffer))
