# The project's own sign-off scripts, each with a test that plants a fault
# in a copy of its inputs and expects the failure by name.
SCRIPTS_OUT := build/scripts
FINAL_SLICE_SPEF ?= $(SLICE_BUILD)/6_final.spef
export FLAT_THREADS ?= 2

# the specification's limits at the slow corner
CLOCK_LIMITS = CLOCK_INSERTION_LIMIT_PS=595 CLOCK_SKEW_LIMIT_PS=100

IR_SLICE_RESULTS ?= build/signoff/ptw_slice
IR_TOP_RESULTS ?= build/signoff/ptw_top
IR_RUN = QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ir_maps.py

.PHONY: flat-timing flat-timing-test clock-insertion clock-insertion-test
.PHONY: ir-maps ir-maps-slice ir-maps-top ir-maps-test

# flat timing of the final top and slices, every mode at both corners
flat-timing:
	FLAT_OUT=$(SCRIPTS_OUT)/flat_timing scripts/flat_timing.sh

# A missing SPEF, the slice's quad_ready net slowed 50 times, and an SDC
# without the translation ports' output delays must each fail.
FLAT_TEST := $(SCRIPTS_OUT)/flat_timing_test
flat-timing-test:
	rm -rf $(FLAT_TEST)
	mkdir -p $(FLAT_TEST)/inputs
	! FLAT_OUT=$(FLAT_TEST)/missing FLAT_MODES=func FLAT_CORNERS=slow FLAT_SLICE_SPEF=$(FLAT_TEST)/inputs/none.spef \
	  scripts/flat_timing.sh > $(FLAT_TEST)/missing.txt
	grep -q "^FAIL missing input $(FLAT_TEST)/inputs/none.spef$$" $(FLAT_TEST)/missing.txt
	$(PYTHON_EXE) tests/cases/slow_spef_net.py $(FINAL_SLICE_SPEF) $(FLAT_TEST)/inputs/slow_quad_ready.spef quad_ready 50
	sed '/set_output_delay.*xlat/d' sdc/ptw_top.sdc > $(FLAT_TEST)/inputs/no_xlat_delay.sdc
	! cmp -s sdc/ptw_top.sdc $(FLAT_TEST)/inputs/no_xlat_delay.sdc
	! FLAT_OUT=$(FLAT_TEST)/faults FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_SLICE_SPEF=$(FLAT_TEST)/inputs/slow_quad_ready.spef FLAT_SDC=$(FLAT_TEST)/inputs/no_xlat_delay.sdc \
	  scripts/flat_timing.sh > $(FLAT_TEST)/faults.txt
	grep -q "^FAIL func slow: setup WNS -" $(FLAT_TEST)/faults.txt
	grep -Eq "^Startpoint: u_slice[0-7]/u_intake\.quad_ready" $(FLAT_TEST)/faults/func_slow.txt
	grep -Eq "^FAIL func slow: [0-9]+ unconstrained endpoints: .*xlat[0-7]_" $(FLAT_TEST)/faults.txt
	@echo "flat_timing.sh caught the missing SPEF, the slowed net and the unconstrained outputs"

# insertion delay and skew to every sink, flat, in func mode at the slow corner
clock-insertion:
	rm -rf $(SCRIPTS_OUT)/clock_insertion
	$(CLOCK_LIMITS) scripts/flat_session.sh scripts/clock_insertion.tcl func slow $(SCRIPTS_OUT)/clock_insertion

# one SRAM clock pin in slice 3 reached 400 ps late must fail both limits
CLOCK_TEST := $(SCRIPTS_OUT)/clock_insertion_test
clock-insertion-test:
	rm -rf $(CLOCK_TEST)
	mkdir -p $(CLOCK_TEST)
	cat sdc/ptw_top.sdc tests/cases/late_sram_clock.sdc > $(CLOCK_TEST)/late_sram_clock.sdc
	! FLAT_SDC=$(CLOCK_TEST)/late_sram_clock.sdc $(CLOCK_LIMITS) \
	  scripts/flat_session.sh scripts/clock_insertion.tcl func slow $(CLOCK_TEST) > $(CLOCK_TEST)/verdict.txt
	grep -q "^FAIL clk insertion [0-9.]* ps at u_slice3/u_lookup.u_bank0_way0.u_ram/clk" $(CLOCK_TEST)/verdict.txt
	grep -q "^FAIL clk skew " $(CLOCK_TEST)/verdict.txt
	@echo "clock_insertion.tcl caught the late SRAM clock"

# drop maps of each rail at 1.25 times peak power, from signoff's power and ir results
ir-maps: ir-maps-slice ir-maps-top

ir-maps-slice:
	$(IR_RUN) ptw_slice $(IR_SLICE_RESULTS) $(SCRIPTS_OUT)/ir_maps

ir-maps-top:
	$(IR_RUN) ptw_top $(IR_TOP_RESULTS) $(SCRIPTS_OUT)/ir_maps $(IR_SLICE_RESULTS)

# The slice's VDD drop scaled to 2% and its VSS drop to 0.4% at the
# workload's power, a VSS file with an unreadable line, and a missing VDD
# file: the first must fail on VDD alone, and the others must fail.
IR_TEST := $(SCRIPTS_OUT)/ir_maps_test
ir-maps-test:
	rm -rf $(IR_TEST)
	for case in over unreadable missing; do \
	  mkdir -p $(IR_TEST)/$$case/power $(IR_TEST)/$$case/ir && \
	  cp $(IR_SLICE_RESULTS)/report.json $(IR_TEST)/$$case/ && \
	  cp $(IR_SLICE_RESULTS)/power/instances.tsv $(IR_TEST)/$$case/power/ && \
	  cp $(IR_SLICE_RESULTS)/ir/VDD.voltage.csv $(IR_SLICE_RESULTS)/ir/VSS.voltage.csv $(IR_TEST)/$$case/ir/ || exit 1; \
	done
	$(PYTHON_EXE) tests/cases/scale_drop.py $(IR_TEST)/over VDD 2.0
	$(PYTHON_EXE) tests/cases/scale_drop.py $(IR_TEST)/over VSS 0.4
	! $(IR_RUN) ptw_slice $(IR_TEST)/over $(IR_TEST)/over > $(IR_TEST)/over.txt
	grep -Eq "^FAIL ptw_slice VDD drops [0-9.]+ mV \(2\.500%\) at .*, over this level's 0\.75%" $(IR_TEST)/over.txt
	! grep -q "^FAIL .*VSS" $(IR_TEST)/over.txt
	echo "0.69,broken" >> $(IR_TEST)/unreadable/ir/VSS.voltage.csv
	! $(IR_RUN) ptw_slice $(IR_TEST)/unreadable $(IR_TEST)/unreadable > $(IR_TEST)/unreadable.txt
	grep -q "^FAIL $(IR_TEST)/unreadable/ir/VSS.voltage.csv line [0-9]* is unreadable" $(IR_TEST)/unreadable.txt
	rm $(IR_TEST)/missing/ir/VDD.voltage.csv
	! $(IR_RUN) ptw_slice $(IR_TEST)/missing $(IR_TEST)/missing > $(IR_TEST)/missing.txt
	grep -q "^FAIL missing input $(IR_TEST)/missing/ir/VDD.voltage.csv" $(IR_TEST)/missing.txt
	@echo "ir_maps.py caught the drop over the limit, the unreadable file and the missing one"
