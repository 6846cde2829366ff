SLICE_BUILD ?= build/ptw_slice
# the slice's RTL as its design description lists it
ifeq ($(origin SLICE_RTL),undefined)
SLICE_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ptw_slice.json"))["files"]))'))
endif
SLICE_THREADS ?= 6
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_OPENROAD = openroad -no_splash -exit -threads $(SLICE_THREADS)
# The ECO buffers each output on a failing path whose slew at SS is over
# this many ps, or none (flow/ptw_slice/eco.tcl). With none it keeps to
# threshold swaps in place, and the route that it would need is not run:
# on slice run 20 that route took 80 minutes on 12 threads and lost time
# on the buffered nets.
SLICE_ECO_DRIVER_SLEW ?= none
SLICE_ENV = SLICE_BUILD=$(SLICE_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLICE_ECO_DRIVER_SLEW=$(SLICE_ECO_DRIVER_SLEW)

SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/ptw_slice/config.mk \
  WORK_HOME=$(abspath $(SLICE_BUILD))/orfs \
  PROJECT_ROOT=$(CURDIR) \
  SLICE_RTL="$(abspath $(SLICE_RTL))" \
  NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_ORFS_RESULTS = $(abspath $(SLICE_BUILD))/orfs/results/asap7/ptw_slice/base

SLICE_COMMON = $(sort $(wildcard flow/common/*.tcl)) sdc/ptw_slice.sdc
SLICE_SYNTH_INPUTS = $(SLICE_RTL) flow/ptw_slice/config.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE_BUILD)/1_synth.v $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/floorplan.tcl flow/ptw_slice/pdn.tcl flow/ptw_slice/top_lane.tcl \
  flow/ptw_slice/scan_swap.tcl
SLICE_GPL_INPUTS = $(SLICE_BUILD)/2_floorplan.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/global_place.tcl flow/ptw_slice/scan_stitch.tcl
SLICE_PLACE_INPUTS = $(SLICE_BUILD)/3_gpl.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/place.tcl
SLICE_CTS_INPUTS = $(SLICE_BUILD)/3_place.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/cts.tcl flow/ptw_slice/clock_balance.tcl flow/ptw_slice/clock_report.tcl
SLICE_GRT_INPUTS = $(SLICE_BUILD)/4_cts.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/grt.tcl flow/ptw_slice/clock_balance.tcl flow/ptw_slice/clock_report.tcl
SLICE_ROUTE_INPUTS = $(SLICE_BUILD)/5_grt.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/route.tcl
SLICE_FILL_INPUTS = $(SLICE_BUILD)/6_route.odb $(SLICE_COMMON) \
  flow/ptw_slice/settings.tcl flow/ptw_slice/fill.tcl flow/ptw_slice/extract.tcl flow/ptw_slice/clock_report.tcl
# detailed routing runs on its own pinned thread count
SLICE_ROUTE_THREADS ?= 8

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-fill slice-eco slice-gds slice-check slice-check-test slice-units slice-image slice-clean slice-force

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-gpl: $(SLICE_BUILD)/3_gpl.odb
slice-place: $(SLICE_BUILD)/3_place.odb
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-grt: $(SLICE_BUILD)/5_grt.odb
slice-route: $(SLICE_BUILD)/6_route.odb
slice-fill: $(SLICE_BUILD)/6_1_fill.odb
slice-eco: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds

# A stage reruns when the hash of its inputs and settings changes, not
# when a date does. Only the hashes are kept, not the paths, so that a
# build folder can be renamed without rerunning every stage.
define slice_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out slice-force,$^) | cut -d' ' -f1; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SLICE_BUILD)/synth.sum: $(SLICE_SYNTH_INPUTS) slice-force
	$(call slice_sum,$(SLICE_DONT_USE))
$(SLICE_BUILD)/floorplan.sum: $(SLICE_FLOORPLAN_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/gpl.sum: $(SLICE_GPL_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/place.sum: $(SLICE_PLACE_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/cts.sum: $(SLICE_CTS_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/grt.sum: $(SLICE_GRT_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/route.sum: $(SLICE_ROUTE_INPUTS) slice-force
	$(call slice_sum,$(SLICE_ROUTE_THREADS))
$(SLICE_BUILD)/fill.sum: $(SLICE_FILL_INPUTS) slice-force
	$(call slice_sum)
$(SLICE_BUILD)/eco.sum: $(SLICE_BUILD)/6_1_fill.odb $(SLICE_COMMON) flow/ptw_slice/settings.tcl \
  flow/ptw_slice/eco.tcl flow/ptw_slice/eco_route.tcl flow/ptw_slice/extract.tcl flow/ptw_slice/top_lane.tcl \
  flow/ptw_slice/clock_report.tcl flow/ptw_slice/final_swaps.tcl slice-force
	$(call slice_sum,$(SLICE_ROUTE_THREADS) $(SLICE_ECO_DRIVER_SLEW) $(SLICE_FINAL_SWAP_ROUNDS))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/synth.sum
	@test -n "$(SLICE_RTL)" || { echo "no RTL under rtl/"; exit 1; }
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) $(SLICE_ORFS_RESULTS)/1_2_yosys.v
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@.new
	cp $(abspath $(SLICE_BUILD))/orfs/reports/asap7/ptw_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	mv $@.new $@

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.sum
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_floorplan.log flow/ptw_slice/floorplan.tcl

$(SLICE_BUILD)/3_gpl.odb: $(SLICE_BUILD)/gpl.sum
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_gpl.log flow/ptw_slice/global_place.tcl

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.sum
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_place.log flow/ptw_slice/place.tcl

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.sum
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_cts.log flow/ptw_slice/cts.tcl

# global route only; detailed routing is a later stage
$(SLICE_BUILD)/5_grt.odb: $(SLICE_BUILD)/grt.sum
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_grt.log flow/ptw_slice/grt.tcl

# detailed route
$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/route.sum
	$(SLICE_ENV) openroad -no_splash -exit -threads $(SLICE_ROUTE_THREADS) \
	  -log $(SLICE_BUILD)/logs/6_route.log flow/ptw_slice/route.tcl

# fill and extracted SPEF
$(SLICE_BUILD)/6_1_fill.odb: $(SLICE_BUILD)/fill.sum
	$(SLICE_ENV) $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_fill.log flow/ptw_slice/fill.tcl

# ECO on the routed database, then the final database, DEF, netlist and SPEF
# The route session is tried again, at most SLICE_ECO_ROUTE_TRIES times,
# when the router stops with DRT-1231: each named pin is appended to
# 6_eco_access_pins.txt, whose nearby nets the next try routes anew.
SLICE_ECO_ROUTE_TRIES ?= 4
SLICE_FINAL_SWAP_ROUNDS ?= 2
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/eco.sum
	rm -f $(SLICE_BUILD)/6_eco_access_pins.txt $(SLICE_BUILD)/logs/6_eco_route_*.log
	$(SLICE_ENV) openroad -no_splash -exit -threads $(SLICE_ROUTE_THREADS) \
	  -log $(SLICE_BUILD)/logs/6_eco.log flow/ptw_slice/eco.tcl
	@routed=0; for try in $$(seq 1 $(SLICE_ECO_ROUTE_TRIES)); do \
	  log=$(SLICE_BUILD)/logs/6_eco_route_$$try.log; \
	  if $(SLICE_ENV) openroad -no_splash -exit -threads $(SLICE_ROUTE_THREADS) \
	      -log $$log flow/ptw_slice/eco_route.tcl > /dev/null 2>&1; then routed=1; break; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $$log; exit 1; fi; \
	  echo "ECO route try $$try stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(SLICE_BUILD)/6_eco_access_pins.txt; \
	done; \
	if [ $$routed != 1 ]; then echo "ECO route: DRT-1231 after $(SLICE_ECO_ROUTE_TRIES) tries"; exit 1; fi
	@# setup repair by threshold swaps on the final database and its SPEF,
	@# found in one session and made in another (final_swaps.tcl), in
	@# SLICE_FINAL_SWAP_ROUNDS rounds. Each round's repair estimates on
	@# wires that its session loses: on slice run 20 the first round
	@# estimated -20.3 ps and made -36.4 ps (from -53.3), the second
	@# estimated -2.0 ps and made -35.9 ps.
	for round in $$(seq 1 $(SLICE_FINAL_SWAP_ROUNDS)); do \
	  $(SLICE_ENV) openroad -no_splash -exit -threads $(SLICE_ROUTE_THREADS) \
	    -log $(SLICE_BUILD)/logs/6_final_swaps_$$round.log flow/ptw_slice/final_swaps.tcl > /dev/null || exit 1; \
	  grep "^final swaps" $(SLICE_BUILD)/logs/6_final_swaps_$$round.log; \
	  $(SLICE_ENV) SLICE_FINAL_SWAPS_APPLY=1 openroad -no_splash -exit -threads $(SLICE_ROUTE_THREADS) \
	    -log $(SLICE_BUILD)/logs/6_final_swaps_apply_$$round.log flow/ptw_slice/final_swaps.tcl > /dev/null || exit 1; \
	  grep "final swaps" $(SLICE_BUILD)/logs/6_final_swaps_apply_$$round.log; \
	done

# GDS: the routed DEF merged with the cell libraries' GDS by KLayout
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb flow/common/gds.sh
	flow/common/gds.sh ptw_slice $(SLICE_BUILD)/6_final.def $@ $(SLICE_BUILD)/gds

# Views of the slice for the top: abstract LEF with its M6 supply pins,
# and a Liberty view for each corner, each written in a session with
# only that corner loaded, from the slice's final database.
SLICE_ABSTRACT_SOURCE ?= $(SLICE_BUILD)/6_final.odb
SLICE_ABSTRACT = $(SLICE_BUILD)/abstract
SLICE_ABSTRACT_INPUTS = $(SLICE_ABSTRACT_SOURCE) sdc/ptw_slice.sdc flow/common/checks.tcl \
  flow/ptw_slice/abstract.tcl flow/ptw_slice/top_lane.tcl flow/ptw_slice/abstract_pins.py

.PHONY: slice-abstract
slice-abstract: $(SLICE_ABSTRACT)/ptw_slice.lef

$(SLICE_BUILD)/abstract.sum: $(SLICE_ABSTRACT_INPUTS) slice-force
	$(call slice_sum)

# the slow session writes the LEF last, so it is newer than every view
$(SLICE_ABSTRACT)/ptw_slice.lef: $(SLICE_BUILD)/abstract.sum
	@mkdir -p $(SLICE_BUILD)/logs
	for corner in ff tt ss; do \
	  $(SLICE_ENV) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner \
	    $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/abstract_$$corner.log flow/ptw_slice/abstract.tcl \
	    > /dev/null || { tail -20 $(SLICE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@# each signal pin takes the M5 wire that runs on from it (abstract_pins.py)
	$(PYTHON_EXE) flow/ptw_slice/abstract_pins.py $(SLICE_ABSTRACT)/ptw_slice.lef $(SLICE_ABSTRACT)/ptw_slice.lef.new
	mv $(SLICE_ABSTRACT)/ptw_slice.lef.new $(SLICE_ABSTRACT)/ptw_slice.lef

$(SLICE_ABSTRACT)/ptw_slice_ss.lib $(SLICE_ABSTRACT)/ptw_slice_tt.lib $(SLICE_ABSTRACT)/ptw_slice_ff.lib: \
  $(SLICE_ABSTRACT)/ptw_slice.lef
	@test -f $@

slice-check: $(SLICE_BUILD)/3_gpl.odb
	$(SLICE_ENV) $(SLICE_OPENROAD) -python scripts/check_floorplan.py $(SLICE_BUILD)/3_gpl.odb

slice-clean:
	rm -rf $(SLICE_BUILD)

# the floorplan check must fail on a copy with planted faults
slice-check-test: $(SLICE_BUILD)/3_gpl.odb
	SOURCE_DB=$(SLICE_BUILD)/3_gpl.odb FAULT_DB=$(SLICE_BUILD)/fault.odb \
	  $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/fault.log tests/cases/ptw_slice_floorplan_fault.tcl
	! $(SLICE_OPENROAD) -python scripts/check_floorplan.py $(SLICE_BUILD)/fault.odb > $(SLICE_BUILD)/reports/fault_check.txt
	grep -q "is R0, expected MY" $(SLICE_BUILD)/reports/fault_check.txt
	grep -q "FAIL quad_valid is not on the north edge" $(SLICE_BUILD)/reports/fault_check.txt
	grep -q "FAIL chain 0 (clk) holds flops clocked by" $(SLICE_BUILD)/reports/fault_check.txt
	@echo "check_floorplan.py caught every planted fault"

# cells, flops and area by unit of the synthesized netlist
slice-units: $(SLICE_BUILD)/1_synth.v
	@mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	$(SLICE_ENV) openroad -no_splash -exit -threads 1 -log $(SLICE_BUILD)/logs/units.log flow/ptw_slice/unit_report.tcl
	cat $(SLICE_BUILD)/reports/units.txt

# picture of the placed slice
slice-image: $(SLICE_BUILD)/3_place.png

$(SLICE_BUILD)/3_place.png: $(SLICE_BUILD)/3_place.odb flow/common/layout_boxes.tcl flow/common/layout_image.py
	IMAGE_DB=$(SLICE_BUILD)/3_place.odb IMAGE_BOXES=$(SLICE_BUILD)/3_place.boxes \
	  openroad -no_splash -exit -threads 1 flow/common/layout_boxes.tcl > $(SLICE_BUILD)/logs/image.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(SLICE_BUILD)/3_place.boxes $@
