XCHECK_OUT := build/xcheck

.PHONY: xcheck xcheck-test

xcheck:
	scripts/xcheck.sh rtl $(XCHECK_OUT)/rtl

# quad_ready's flop keeps no reset in this copy, so the check must fail and name it
xcheck-test:
	rm -rf $(XCHECK_OUT)/no_ready_reset
	mkdir -p $(XCHECK_OUT)/no_ready_reset/rtl
	cp rtl/*.sv $(XCHECK_OUT)/no_ready_reset/rtl/
	sed -i "/ ready_q <= 1'b0;/d" $(XCHECK_OUT)/no_ready_reset/rtl/ptw_slice_intake.sv
	! cmp -s rtl/ptw_slice_intake.sv $(XCHECK_OUT)/no_ready_reset/rtl/ptw_slice_intake.sv
	! scripts/xcheck.sh $(XCHECK_OUT)/no_ready_reset/rtl $(XCHECK_OUT)/no_ready_reset > $(XCHECK_OUT)/no_ready_reset/verdict.txt
	grep -E '^FAIL quad[0-7]_ready is unknown' $(XCHECK_OUT)/no_ready_reset/verdict.txt
	@echo "xcheck-test: PASS (the check fails on a copy without quad_ready's reset)"
