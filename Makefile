SHELL := /bin/bash
.DEFAULT_GOAL := help
export PYTHON_EXE ?= /opt/eda/bin/python3

include flow.mk
include flow/ptw_top/top.mk
-include model/murphi/model.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/signoff_scripts.mk
include tests/signoff_checks.mk
include flow/handoff.mk

.PHONY: help ci unit cases spef-opens-test wire-type-test

help:
	@echo "make ci             checks run on every landing (the README's test command)"
	@echo "make unit           unit testbenches of the shared blocks"
	@echo "make cases          reference model against the committed expected results"
	@echo "make spef-opens-test the final extraction's open-net check on planted faults"
	@echo "make wire-type-test  the ECO route's FIXED trunk wires on a small net"
	@echo "make model          protocol models (rumur; not in CI)"
	@echo "make xcheck         four-state reset simulation of the top in Icarus (xcheck-test: seen to fail)"
	@echo "make slice-scan-shift   shift through every scan chain of the placed slice (slice-scan-shift-test: seen to fail)"
	@echo "make slice-synth slice-floorplan slice-gpl slice-place"
	@echo "make top-synth top-floorplan top-place"

unit:
	tests/unit/run.sh

cases:
	tests/check_cases.sh

# the final extraction's open-net check on a small trunk: whole, with its
# east run taken out, and with a resistor line cut short
SPEF_TEST := build/tests/spef_opens
spef-opens-test:
	rm -rf $(SPEF_TEST)
	mkdir -p $(SPEF_TEST)
	$(PYTHON_EXE) flow/common/spef_opens.py tests/cases/spef_trunk.spef > $(SPEF_TEST)/whole.txt
	grep -q "^0 of 2 extracted nets open$$" $(SPEF_TEST)/whole.txt
	sed '/^4 \*1:2 \*1:3 /d' tests/cases/spef_trunk.spef > $(SPEF_TEST)/open.spef
	! cmp -s tests/cases/spef_trunk.spef $(SPEF_TEST)/open.spef
	$(PYTHON_EXE) flow/common/spef_opens.py $(SPEF_TEST)/open.spef --nets-out $(SPEF_TEST)/open_nets.txt > $(SPEF_TEST)/open.txt; \
	  test $$? = 1
	grep -q "^open clk_trunk_centre pins 3 components 2$$" $(SPEF_TEST)/open.txt
	test "$$(cat $(SPEF_TEST)/open_nets.txt)" = clk_trunk_centre
	sed 's/^3 \*1:2 \*3:A .*/3 *1:2 *3:A/' tests/cases/spef_trunk.spef > $(SPEF_TEST)/cut.spef
	$(PYTHON_EXE) flow/common/spef_opens.py $(SPEF_TEST)/cut.spef > $(SPEF_TEST)/cut.txt 2>&1; test $$? = 2
	grep -q "resistor line with 3 fields" $(SPEF_TEST)/cut.txt
	@echo "spef_opens.py caught the open trunk and the cut resistor line"

# the ECO route's FIXED trunk wires (flow/ptw_top/wire_type.tcl) on a
# small net, and its check seen to fail on a wire read back without its
# rectangle
wire-type-test:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -exit tests/cases/wire_type.tcl
	@echo "wire_type.tcl encoded a trunk FIXED and caught the bad encoding"

# every landing: sign-off function groups, the slice through global
# placement, early timing checks of both levels and the floorplan checks
CI_OUT := build/ci
ci:
	scripts/run_steps.sh $(CI_OUT)/logs \
	  "lock|signoff lock" \
	  "unit|$(MAKE) --no-print-directory unit" \
	  "cases|$(MAKE) --no-print-directory cases spef-opens-test wire-type-test short-edges-test" \
	  "xcheck|$(MAKE) --no-print-directory xcheck xcheck-test" \
	  "top-function|signoff run signoff/ptw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ptw_top.function" \
	  "slice-function|signoff run signoff/ptw_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ptw_slice.function" \
	  "slice-gpl|$(MAKE) --no-print-directory slice-gpl slice-check slice-check-test" \
	  -- \
	  "slice-early|signoff run signoff/ptw_slice.toml --early $(SLICE_BUILD)/3_gpl.odb --out $(CI_OUT)/ptw_slice.early" \
	  "top-synth|$(MAKE) --no-print-directory top-synth" \
	  "slice-scan|$(MAKE) --no-print-directory slice-place slice-scan-shift slice-scan-shift-test" \
	  -- \
	  "top-early|signoff run signoff/ptw_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/ptw_top.early"
