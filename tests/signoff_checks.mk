# The project's own sign-off scripts for targets that signoff does not
# measure. They read the final databases and netlist and build nothing, so
# they name no prerequisite: a missing input fails the script.
CHECKS_BUILD ?= build/checks
FINAL_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
FINAL_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
FINAL_TOP_DB ?= $(TOP_BUILD)/6_final.odb
CHECKS_OPENROAD = openroad -no_splash -exit -threads 1

.PHONY: slvt-share slvt-share-test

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
