# scan shift simulation of the placed slice
SLICE_SCAN_TEST = $(SLICE_BUILD)/scan_test

.PHONY: slice-scan-shift slice-scan-shift-test

slice-scan-shift: $(SLICE_BUILD)/3_place.odb
	SCAN_DB=$(SLICE_BUILD)/3_place.odb SCAN_OUT=$(SLICE_BUILD)/scan scripts/scan_shift.sh

# chain 3 cut at its 400th flop must fail, and only chain 3
slice-scan-shift-test: $(SLICE_BUILD)/3_place.odb
	@mkdir -p $(SLICE_SCAN_TEST)
	SCAN_DB=$(SLICE_BUILD)/3_place.odb SCAN_NETLIST=$(SLICE_SCAN_TEST)/broken.v BROKEN_CHAIN=3 BROKEN_PLACE=400 \
	  openroad -no_splash -exit -threads 1 -log $(SLICE_SCAN_TEST)/break_chain.log tests/scan/break_chain.tcl > /dev/null
	! SCAN_NETLIST=$(SLICE_SCAN_TEST)/broken.v SCAN_OUT=$(SLICE_SCAN_TEST) scripts/scan_shift.sh \
	  > $(SLICE_SCAN_TEST)/report.txt
	grep -q "^chain 3 (clk): FAIL" $(SLICE_SCAN_TEST)/report.txt
	test "$$(grep -c ': PASS' $(SLICE_SCAN_TEST)/report.txt)" -eq 7
	@echo "scan_shift.sh caught the broken chain"

# scan shift simulation of the top's own chains (64 to 71) on its final netlist
TOP_SCAN_TEST = $(TOP_BUILD)/scan_test

.PHONY: top-scan-shift top-scan-shift-test

top-scan-shift: $(TOP_BUILD)/6_final.odb
	SCAN_DESIGN=ptw_top SCAN_NETLIST=$(TOP_BUILD)/6_final.v SCAN_OUT=$(TOP_BUILD)/scan scripts/scan_shift.sh

# chain 66 cut at its 300th flop must fail, and only chain 66
top-scan-shift-test: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_SCAN_TEST)
	SCAN_DB=$(TOP_BUILD)/6_final.odb SCAN_NETLIST=$(TOP_SCAN_TEST)/broken.v BROKEN_CHAIN=66 BROKEN_PLACE=300 \
	  openroad -no_splash -exit -threads 1 -log $(TOP_SCAN_TEST)/break_chain.log tests/scan/break_chain.tcl > /dev/null
	! SCAN_DESIGN=ptw_top SCAN_NETLIST=$(TOP_SCAN_TEST)/broken.v SCAN_OUT=$(TOP_SCAN_TEST) scripts/scan_shift.sh \
	  > $(TOP_SCAN_TEST)/report.txt
	grep -q "^chain 66 (clk): FAIL" $(TOP_SCAN_TEST)/report.txt
	test "$$(grep -c ': PASS' $(TOP_SCAN_TEST)/report.txt)" -eq 7
	@echo "scan_shift.sh caught the broken chain of the top"
