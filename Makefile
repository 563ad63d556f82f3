# ------------------------------------------------------------------
# Makefile  tests and block runs of dereham-dft
# ------------------------------------------------------------------

PYTHON ?= python3

.PHONY: test unit smoke
test:
	$(PYTHON) -m pytest -ra tests

unit:
	$(PYTHON) -m pytest -ra tests/core tests/unit tests/measure

smoke:
	$(MAKE) -f tests/cases/packet_buffer/Makefile.sim
	$(MAKE) -f tests/cases/packet_buffer/Makefile.drop.sim
	$(MAKE) -f tests/cases/header_parser/Makefile.sim all gates

include flow/flow.mk
-include flow/tool.mk
