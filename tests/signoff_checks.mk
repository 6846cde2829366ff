# The project's own sign-off scripts for targets that signoff does not
# measure. They read the final databases and netlist and build nothing, so
# they name no prerequisite: a missing input fails the script.
CHECKS_BUILD ?= build/checks
FINAL_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
FINAL_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
FINAL_TOP_DB ?= $(TOP_BUILD)/6_final.odb
CHECKS_OPENROAD = openroad -no_splash -exit -threads 1

.PHONY: slvt-share slvt-share-test utilization-channels utilization-channels-test bist-netlist bist-netlist-test

# SLVT share of the slice, the top's own cells and the chip
slvt-share:
	$(CHECKS_OPENROAD) -python scripts/slvt_share.py $(FINAL_SLICE_DB) $(FINAL_TOP_DB)

# a copy of the slice netlist with its LVT cells made SLVT must fail, and
# so must a truncated netlist
SLVT_TEST = $(CHECKS_BUILD)/slvt_test
slvt-share-test:
	@mkdir -p $(SLVT_TEST)
	tests/cases/ptw_slice_slvt_swap.sh $(FINAL_SLICE_NETLIST) $(SLVT_TEST)/swapped.v
	! $(CHECKS_OPENROAD) -python scripts/slvt_share.py $(SLVT_TEST)/swapped.v $(FINAL_TOP_DB) > $(SLVT_TEST)/report.txt
	grep -Eq "FAIL slice SLVT is [0-9.]+% of cells, limit 32%" $(SLVT_TEST)/report.txt
	grep -Eq "FAIL chip SLVT is [0-9.]+% of cells, limit 32%" $(SLVT_TEST)/report.txt
	! grep -q "FAIL top" $(SLVT_TEST)/report.txt
	head -c 1000000 $(FINAL_SLICE_NETLIST) > $(SLVT_TEST)/truncated.v
	! $(CHECKS_OPENROAD) -python scripts/slvt_share.py $(SLVT_TEST)/truncated.v $(FINAL_TOP_DB) \
	  > $(SLVT_TEST)/truncated.txt
	grep -q "cannot check: .*truncated.v has no module ptw_slice" $(SLVT_TEST)/truncated.txt
	@echo "slvt_share.py caught the swapped cells and the truncated netlist"

# slice utilization and every channel of the top, the walker band included
utilization-channels:
	$(CHECKS_OPENROAD) -python scripts/check_utilization_channels.py $(FINAL_SLICE_DB) $(FINAL_TOP_DB)

# a slice outline 10.8 um lower and u_slice1 moved 2.592 um east must fail
UTILIZATION_TEST = $(CHECKS_BUILD)/utilization_test
utilization-channels-test:
	@mkdir -p $(UTILIZATION_TEST)
	$(CHECKS_OPENROAD) -python tests/cases/ptw_outline_fault.py $(FINAL_SLICE_DB) $(FINAL_TOP_DB) \
	  $(UTILIZATION_TEST)/slice.odb $(UTILIZATION_TEST)/top.odb > $(UTILIZATION_TEST)/fault.log
	! $(CHECKS_OPENROAD) -python scripts/check_utilization_channels.py \
	  $(UTILIZATION_TEST)/slice.odb $(UTILIZATION_TEST)/top.odb > $(UTILIZATION_TEST)/report.txt
	grep -Eq "FAIL utilization (5[5-9]|[6-9][0-9])\.[0-9]+% does not round to 54%" $(UTILIZATION_TEST)/report.txt
	grep -Eq "FAIL channel u_slice0-u_slice1 is 1[2-9]\.[0-9]+ um, limit 12 um" $(UTILIZATION_TEST)/report.txt
	test "$$(grep -c 'FAIL channel\|FAIL band' $(UTILIZATION_TEST)/report.txt)" -eq 1
	@echo "check_utilization_channels.py caught the shrunk outline and the wide channel"

# March FD on the slice's final netlist, started and read over the ring
bist-netlist:
	BIST_NETLIST=$(FINAL_SLICE_NETLIST) BIST_OUT=$(CHECKS_BUILD)/bist scripts/bist_netlist.sh

# bit 40 of row 100 stuck at 0 in macro 2 (bank 1, way 0) must fail that
# macro alone
BIST_TEST = $(CHECKS_BUILD)/bist_fault
bist-netlist-test:
	@mkdir -p $(BIST_TEST)
	! BIST_NETLIST=$(FINAL_SLICE_NETLIST) BIST_OUT=$(BIST_TEST) BIST_FAULT=2:100:40:0 scripts/bist_netlist.sh \
	  > $(BIST_TEST)/report.txt
	grep -q "^bist: macro 2 (bank 1, way 0): FAIL" $(BIST_TEST)/report.txt
	grep -q "first failing row 100, macro 2$$" $(BIST_TEST)/report.txt
	test "$$(grep -c '^bist: macro [0-7] .*: PASS' $(BIST_TEST)/report.txt)" -eq 7
	@echo "bist_netlist.sh caught the stuck bit in macro 2"

# signoff's own deck for gaps at short edges (signoff/rules/short_edges.drc)
# must mark a planted gap on each of M1 to M3, and no legal one
.PHONY: short-edges-test
short-edges-test:
	$(PYTHON_EXE) tests/cases/short_edges_fault.py signoff/rules/short_edges.drc $(CHECKS_BUILD)/short_edges_test
