TOP_BUILD := build/ptw_top
TOP_FLOW := flow/ptw_top
TOP_ORFS_RESULTS = $(CURDIR)/$(TOP_BUILD)/orfs/results/asap7/ptw_top/base
TOP_THREADS ?= 6

# The RTL as the design description lists it. Synthesis keeps ptw_slice
# a black box with its ports (config.mk), so CI needs neither the
# slice's views nor its placement.
ifeq ($(origin TOP_RTL),undefined)
TOP_RTL := $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
endif

# slice views from make slice-abstract
SLICE_LEF ?= $(CURDIR)/$(SLICE_BUILD)/abstract/ptw_slice.lef
SLICE_LIB_SS ?= $(CURDIR)/$(SLICE_BUILD)/abstract/ptw_slice_ss.lib
SLICE_LIB_FF ?= $(CURDIR)/$(SLICE_BUILD)/abstract/ptw_slice_ff.lib
SLICE_LIB_TT ?= $(CURDIR)/$(SLICE_BUILD)/abstract/ptw_slice_tt.lib

# Platform DONT_USE_CELLS is overwritten here, since the platform sets it
# after the design's config. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	PROJECT_ROOT=$(CURDIR) \
	TOP_RTL="$(TOP_RTL)" \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# A stage is redone when the content of its inputs changes: each stage
# depends on a digest file that is rewritten only when the digest moves.
top_digest = @mkdir -p $(dir $@); \
	{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(TOP_DONT_USE)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/synth.digest: $(TOP_RTL) sdc/ptw_top.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl FORCE
	$(top_digest)

# Only the netlist is made here: ORFS's own database step would need the
# slice's LEF.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.digest
	rm -rf $(TOP_BUILD)/orfs/results/asap7/ptw_top $(TOP_BUILD)/orfs/logs/asap7/ptw_top
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/ptw_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# The top places and routes on a copy of the slice's abstract without its
# M5 and M6 obstructions, which the floorplan puts back as the top's own
# routing obstructions (flow/ptw_top/slice_route_lef.py says why).
TOP_SLICE_LEF = $(TOP_BUILD)/views/ptw_slice_route.lef
TOP_SLICE_OBS = $(TOP_BUILD)/views/ptw_slice_obs.txt
$(TOP_SLICE_LEF) $(TOP_SLICE_OBS): $(TOP_BUILD)/views/route_lef.digest
$(TOP_BUILD)/views/route_lef.digest: $(SLICE_LEF) $(TOP_FLOW)/slice_route_lef.py FORCE
	@mkdir -p $(TOP_BUILD)/views
	$(PYTHON_EXE) $(TOP_FLOW)/slice_route_lef.py $(SLICE_LEF) $(TOP_SLICE_LEF).new $(TOP_SLICE_OBS).new M5 M6
	@for file in $(TOP_SLICE_LEF) $(TOP_SLICE_OBS); do \
	  cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
	done
	$(top_digest)
TOP_SLICE_ENV = SLICE_LEF=$(CURDIR)/$(TOP_SLICE_LEF) SLICE_OBS=$(CURDIR)/$(TOP_SLICE_OBS)

TOP_OPENROAD = cd $(TOP_BUILD) && TOP_ROOT=$(CURDIR) $(TOP_SLICE_ENV) \
	SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

$(TOP_BUILD)/floorplan.digest: $(TOP_BUILD)/synth.v $(TOP_FLOW)/common.tcl $(TOP_FLOW)/floorplan.tcl \
		$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.py scripts/check_top_floorplan.py flow/ptw_slice/top_lane.tcl \
		$(TOP_SLICE_LEF) $(TOP_SLICE_OBS) $(SLICE_LIB_SS) $(SLICE_LIB_FF) FORCE
	$(top_digest)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_FLOW)/floorplan.tcl > $(CURDIR)/$(TOP_BUILD)/floorplan.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/floorplan.log; exit 1; }
	$(PYTHON_EXE) scripts/check_top_floorplan.py $(TOP_BUILD)/floorplan.def $(SLICE_LEF)

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/common.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/report.tcl \
		sdc/ptw_top.sdc $(SLICE_LIB_SS) $(SLICE_LIB_FF) FORCE
	$(top_digest)

# timing reports of each mode, with the test inputs held per mode
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.digest
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_FLOW)/place.tcl > $(CURDIR)/$(TOP_BUILD)/place.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/place.log; exit 1; }
	for mode in func shift capture; do \
	  (export TOP_MODE=$$mode; $(TOP_OPENROAD) $(CURDIR)/$(TOP_FLOW)/report.tcl) \
	    > $(TOP_BUILD)/report_$$mode.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/report_$$mode.log; exit 1; }; \
	done
	head -4 $(TOP_BUILD)/reports/place_func.rpt $(TOP_BUILD)/reports/place_shift.rpt $(TOP_BUILD)/reports/place_capture.rpt

# scan: swap to scan flops, stitch the top's own chains by location
$(TOP_BUILD)/scan.digest: $(TOP_BUILD)/place.odb $(TOP_FLOW)/common.tcl $(TOP_FLOW)/stages.tcl $(TOP_FLOW)/scan.tcl \
		sdc/ptw_top.sdc $(SLICE_LIB_SS) $(SLICE_LIB_FF) FORCE
	$(top_digest)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.digest
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_FLOW)/scan.tcl > $(CURDIR)/$(TOP_BUILD)/scan.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/scan.log; exit 1; }
	cat $(TOP_BUILD)/reports/scan_chains.txt

# Run-time copies of the slice's Liberty views for the stages from the
# clock tree on, with the slice's insertion (flow/ptw_top/slice_views.py).
# They are rewritten only when their content moves.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_FILES = $(TOP_VIEWS)/ptw_slice_ss.lib $(TOP_VIEWS)/ptw_slice_ff.lib \
	$(TOP_VIEWS)/slice_slow.tcl $(TOP_VIEWS)/slice_fast.tcl
$(TOP_VIEW_FILES): $(TOP_VIEWS)/views.digest
$(TOP_VIEWS)/views.digest: $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(TOP_FLOW)/slice_views.py FORCE
	@mkdir -p $(TOP_VIEWS)
	$(PYTHON_EXE) $(TOP_FLOW)/slice_views.py --lib $(SLICE_LIB_SS) --corner slow \
	  --out $(TOP_VIEWS)/ptw_slice_ss.lib.new --tcl $(TOP_VIEWS)/slice_slow.tcl.new
	$(PYTHON_EXE) $(TOP_FLOW)/slice_views.py --lib $(SLICE_LIB_FF) --corner fast \
	  --out $(TOP_VIEWS)/ptw_slice_ff.lib.new --tcl $(TOP_VIEWS)/slice_fast.tcl.new
	@for file in ptw_slice_ss.lib ptw_slice_ff.lib slice_slow.tcl slice_fast.tcl; do \
	  cmp -s $(TOP_VIEWS)/$$file.new $(TOP_VIEWS)/$$file && rm $(TOP_VIEWS)/$$file.new || mv $(TOP_VIEWS)/$$file.new $(TOP_VIEWS)/$$file; \
	done
	$(top_digest)

TOP_STAGE_OPENROAD = cd $(TOP_BUILD) && TOP_ROOT=$(CURDIR) $(TOP_SLICE_ENV) \
	SLICE_LIB_SS=$(CURDIR)/$(TOP_VIEWS)/ptw_slice_ss.lib SLICE_LIB_FF=$(CURDIR)/$(TOP_VIEWS)/ptw_slice_ff.lib \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# clock tree: register trees, trunks to the slices, balance, repair
$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/common.tcl $(TOP_FLOW)/stages.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/cts.tcl \
		$(TOP_FLOW)/cts_repair.tcl \
		$(TOP_FLOW)/clock_report.tcl sdc/ptw_top.sdc $(TOP_VIEW_FILES) FORCE
	$(top_digest)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	$(TOP_STAGE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/cts.tcl > $(CURDIR)/$(TOP_BUILD)/cts.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/cts.log; exit 1; }
	$(TOP_STAGE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/cts_repair.tcl > $(CURDIR)/$(TOP_BUILD)/cts_repair.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/cts_repair.log; exit 1; }
	head -18 $(TOP_BUILD)/reports/cts_clock.txt

# Iteration bounds of the routers. The top's global route does not
# converge on the 12 um band with the slices' lanes (runs/ptw_top/route.rst),
# so the first pass to GDS bounds both routers and leaves what is left to
# sign-off's routing and DRC checks. Top run 12's ECO, after its first
# pass alone, left some 18,000 markers, so the ECO's route runs on for
# several passes as well. The detailed route's 15 and the ECO route's 10
# are the bounds of the top of record (run 18), which took its markers
# from 20,436 after the first pass to 74 (runs/ptw_top/route.rst).
TOP_GRT_ITERATIONS ?= 5
TOP_DRT_ITERATIONS ?= 15
TOP_ECO_DRT_ITERATIONS ?= 10
# 0 writes the routed top out as the final one without repair, 2 repairs
# by threshold swaps alone, which route nothing again (eco.tcl)
TOP_ECO_REPAIR ?= 1
# tries of the ECO's route session (eco_route.tcl) after DRT-1231
TOP_ECO_ROUTE_TRIES ?= 4
# routes of the nets that the final extraction finds open (open_reroute.tcl)
TOP_OPEN_REROUTE_TRIES ?= 2
export TOP_GRT_ITERATIONS TOP_DRT_ITERATIONS TOP_ECO_DRT_ITERATIONS TOP_ECO_REPAIR

TOP_STAGE_INPUTS = $(TOP_FLOW)/common.tcl $(TOP_FLOW)/stages.tcl $(TOP_FLOW)/clocks.tcl \
	$(TOP_FLOW)/clock_report.tcl sdc/ptw_top.sdc $(TOP_VIEW_FILES)

# global route, repair on its parasitics, antenna check
$(TOP_BUILD)/grt.digest: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/grt.tcl $(TOP_STAGE_INPUTS) FORCE
	@mkdir -p $(dir $@); \
	{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(TOP_DONT_USE) $(TOP_GRT_ITERATIONS)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.digest
	$(TOP_STAGE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/grt.tcl > $(CURDIR)/$(TOP_BUILD)/grt.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/grt.log; exit 1; }
	head -18 $(TOP_BUILD)/reports/grt_clock.txt

# Detailed routing runs on its own pinned thread count, which is part of
# its digest, since the router's result depends on it.
TOP_ROUTE_THREADS ?= 8
TOP_ROUTE_OPENROAD = cd $(TOP_BUILD) && TOP_ROOT=$(CURDIR) $(TOP_SLICE_ENV) \
	SLICE_LIB_SS=$(CURDIR)/$(TOP_VIEWS)/ptw_slice_ss.lib SLICE_LIB_FF=$(CURDIR)/$(TOP_VIEWS)/ptw_slice_ff.lib \
	openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
top_route_digest = @mkdir -p $(dir $@); \
	{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(TOP_DONT_USE) $(TOP_ROUTE_THREADS) $(1)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# detailed route, fill, extracted parasitics
$(TOP_BUILD)/route.digest: $(TOP_BUILD)/grt.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/edge_strip_m7.tcl $(TOP_STAGE_INPUTS) $(TOP_SLICE_LEF) FORCE
	$(call top_route_digest,$(TOP_DRT_ITERATIONS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.digest
	$(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/route.tcl > $(CURDIR)/$(TOP_BUILD)/route.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/route.log; exit 1; }
	head -18 $(TOP_BUILD)/reports/route_clock.txt

# ECO on the routed top: repair on extracted parasitics, incremental
# routes, fill, and the final database, DEF, netlist and SPEF. Each mode
# and corner is then reported in a session of its own.
$(TOP_BUILD)/eco.digest: $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl \
		$(TOP_FLOW)/restore_slice_obs.tcl $(TOP_FLOW)/slice_obs_refresh.tcl $(TOP_FLOW)/eco_detours.tcl $(TOP_FLOW)/final_report.tcl \
		$(TOP_FLOW)/open_reroute.tcl $(TOP_FLOW)/access_clear.tcl $(TOP_FLOW)/wire_type.tcl $(TOP_FLOW)/final_swaps.tcl $(TOP_FLOW)/extract.tcl flow/common/spef_opens.py \
		$(TOP_STAGE_INPUTS) $(TOP_SLICE_LEF) FORCE
	$(call top_route_digest,$(TOP_ECO_DRT_ITERATIONS) $(TOP_ECO_REPAIR) $(TOP_OPEN_REROUTE_TRIES))

define TOP_OPENS_LOOP
	@# Nets that the final extraction finds open (spef_opens.py) lose their
	@# wires and are routed again on the final database (open_reroute.tcl),
	@# at most TOP_OPEN_REROUTE_TRIES times; the stage fails while one is
	@# left open, or when the SPEF can't be read.
	@for try in $$(seq 0 $(TOP_OPEN_REROUTE_TRIES)); do \
	  $(PYTHON_EXE) flow/common/spef_opens.py $(TOP_BUILD)/6_final.spef --nets-out $(TOP_BUILD)/open_nets.txt \
	    > $(TOP_BUILD)/reports/final_opens.txt; status=$$?; \
	  tail -1 $(TOP_BUILD)/reports/final_opens.txt; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 1 ] || [ $$try = $(TOP_OPEN_REROUTE_TRIES) ]; then cat $(TOP_BUILD)/reports/final_opens.txt; exit 1; fi; \
	  echo "open nets routed again, try $$((try + 1)):"; grep '^open' $(TOP_BUILD)/reports/final_opens.txt; \
	  rm -f $(TOP_BUILD)/open_access_pins.txt; routed=0; \
	  for access in $$(seq 1 $(TOP_ECO_ROUTE_TRIES)); do \
	    log=$(CURDIR)/$(TOP_BUILD)/open_reroute_$$((try + 1))_$$access.log; \
	    if (export OPEN_NETS=open_nets.txt; $(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/open_reroute.tcl) \
	      > $$log 2>&1; then routed=1; break; fi; \
	    pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	    if [ -z "$$pin" ]; then tail -20 $$log; exit 1; fi; \
	    echo "open net reroute stopped with DRT-1231 on $$pin"; \
	    echo "$$pin" >> $(TOP_BUILD)/open_access_pins.txt; \
	  done; \
	  if [ $$routed != 1 ]; then echo "open net reroute: DRT-1231 after $(TOP_ECO_ROUTE_TRIES) tries"; exit 1; fi; \
	done
endef

define TOP_FINAL_SWAPS
	@# Setup repair by threshold swaps alone on the final database, which
	@# keep every wire and the SPEF (final_swaps.tcl): the swaps are found
	@# in one session and made in another.
	$(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/final_swaps.tcl > $(CURDIR)/$(TOP_BUILD)/final_swaps.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/final_swaps.log; exit 1; }
	grep "^final swaps" $(TOP_BUILD)/final_swaps.log
	if [ -s $(TOP_BUILD)/final_swaps.txt ]; then \
	  (export FINAL_SWAPS_APPLY=1; $(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/final_swaps.tcl) \
	    > $(CURDIR)/$(TOP_BUILD)/final_swaps_apply.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/final_swaps_apply.log; exit 1; }; \
	fi
endef

$(TOP_BUILD)/eco_final.odb: $(TOP_BUILD)/eco.digest
	rm -f $(TOP_BUILD)/eco_access_pins.txt $(TOP_BUILD)/open_access_pins.txt $(TOP_BUILD)/eco_route_*.log \
	  $(TOP_BUILD)/open_reroute_*.log
	(export EXTRACT_DB=route.odb EXTRACT_SPEF=eco_in.spef; $(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/extract.tcl) \
		> $(CURDIR)/$(TOP_BUILD)/eco_extract.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/eco_extract.log; exit 1; }
	$(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/eco.tcl > $(CURDIR)/$(TOP_BUILD)/eco.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/eco.log; exit 1; }
	@# The route session is tried again, at most TOP_ECO_ROUTE_TRIES times,
	@# when the router stops with DRT-1231: each named pin is appended to
	@# eco_access_pins.txt, whose nearby nets the next try routes anew.
	@routed=0; for try in $$(seq 1 $(TOP_ECO_ROUTE_TRIES)); do \
	  log=$(CURDIR)/$(TOP_BUILD)/eco_route_$$try.log; \
	  if ($(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/eco_route.tcl) > $$log 2>&1; then routed=1; break; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $$log; exit 1; fi; \
	  echo "ECO route try $$try stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(TOP_BUILD)/eco_access_pins.txt; \
	done; \
	if [ $$routed != 1 ]; then echo "ECO route: DRT-1231 after $(TOP_ECO_ROUTE_TRIES) tries"; exit 1; fi
	$(TOP_OPENS_LOOP)
	$(TOP_FINAL_SWAPS)
	@# The ECO's final views are the closure stage's input.
	cd $(TOP_BUILD) && for view in .odb .def .v _pg.v .spef; do mv 6_final$$view eco_final$$view; done

# Closure on the ECO's final database (closure_lib.tcl): the broken trunk
# stretches routed again alone (closure_trunk.tcl), the signals kept at the
# spacing table's distance from the trunks' 0.16 um wires and a detailed
# route of what is left (closure_route.tcl), then the extraction, the
# reroute of open nets, setup swaps and hold swaps (closure_hold.tcl) on
# the final database, and each mode and corner reported in a session of
# its own. The first session's database is kept, so that a change to the
# second session's inputs restarts from it. The second session's route is
# bounded as the ECO's is (TOP_CLOSURE_DRT_ITERATIONS).
TOP_CLOSURE_TRUNK_ITERATIONS ?= 3
TOP_CLOSURE_DRT_ITERATIONS ?= 8
export TOP_CLOSURE_TRUNK_ITERATIONS TOP_CLOSURE_DRT_ITERATIONS
$(TOP_BUILD)/closure_trunk.digest: $(TOP_BUILD)/eco_final.odb $(TOP_FLOW)/closure_lib.tcl $(TOP_FLOW)/closure_trunk.tcl \
		$(TOP_FLOW)/wire_type.tcl $(TOP_STAGE_INPUTS) $(TOP_SLICE_LEF) FORCE
	$(call top_route_digest,$(TOP_CLOSURE_TRUNK_ITERATIONS))

$(TOP_BUILD)/closure_trunk.odb: $(TOP_BUILD)/closure_trunk.digest
	$(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/closure_trunk.tcl > $(CURDIR)/$(TOP_BUILD)/closure_trunk.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/closure_trunk.log; exit 1; }
	cat $(TOP_BUILD)/reports/closure_trunk.txt

$(TOP_BUILD)/closure.digest: $(TOP_BUILD)/closure_trunk.odb $(TOP_FLOW)/closure_lib.tcl \
		$(TOP_FLOW)/closure_route.tcl $(TOP_FLOW)/closure_hold.tcl $(TOP_FLOW)/wire_type.tcl $(TOP_FLOW)/final_report.tcl \
		$(TOP_FLOW)/open_reroute.tcl $(TOP_FLOW)/access_clear.tcl $(TOP_FLOW)/final_swaps.tcl $(TOP_FLOW)/extract.tcl flow/common/spef_opens.py \
		$(TOP_STAGE_INPUTS) $(TOP_SLICE_LEF) FORCE
	$(call top_route_digest,$(TOP_CLOSURE_DRT_ITERATIONS) $(TOP_OPEN_REROUTE_TRIES))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/closure.digest
	rm -f $(TOP_BUILD)/open_access_pins.txt $(TOP_BUILD)/open_reroute_*.log $(TOP_BUILD)/closure_access_pins.txt \
	  $(TOP_BUILD)/closure_route_*.log
	@# tried again after DRT-1231 as the ECO's route is, each named pin
	@# appended to closure_access_pins.txt
	@routed=0; for try in $$(seq 1 $(TOP_ECO_ROUTE_TRIES)); do \
	  log=$(CURDIR)/$(TOP_BUILD)/closure_route_$$try.log; \
	  if ($(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/closure_route.tcl) > $$log 2>&1; then routed=1; break; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $$log; exit 1; fi; \
	  echo "closure route try $$try stopped with DRT-1231 on $$pin"; \
	  echo "$$pin" >> $(TOP_BUILD)/closure_access_pins.txt; \
	done; \
	if [ $$routed != 1 ]; then echo "closure route: DRT-1231 after $(TOP_ECO_ROUTE_TRIES) tries"; exit 1; fi
	cat $(TOP_BUILD)/reports/closure_route.txt
	(export EXTRACT_DB=6_final.odb EXTRACT_SPEF=6_final.spef; $(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/extract.tcl) \
		> $(CURDIR)/$(TOP_BUILD)/closure_extract.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/closure_extract.log; exit 1; }
	$(TOP_OPENS_LOOP)
	$(TOP_FINAL_SWAPS)
	$(TOP_ROUTE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/closure_hold.tcl > $(CURDIR)/$(TOP_BUILD)/closure_hold.log 2>&1 || \
		{ tail -20 $(CURDIR)/$(TOP_BUILD)/closure_hold.log; exit 1; }
	grep "^closure hold swaps" $(TOP_BUILD)/closure_hold.log
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    (export TOP_MODE=$$mode TOP_CORNER=$$corner TOP_DB=6_final.odb TOP_SPEF=6_final.spef TOP_STAGE=final; \
	      $(TOP_STAGE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/final_report.tcl) \
	      > $(TOP_BUILD)/final_$${mode}_$$corner.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/final_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	head -12 $(TOP_BUILD)/reports/final_clock.txt
	grep -h "^mode\|^worst\|^tns" $(TOP_BUILD)/reports/final_*_*.rpt


# GDS: the final DEF merged with the cell libraries' GDS and the slice's
# GDS by KLayout. The slice's routed GDS is required, so the step fails
# until the slice is routed.
TOP_SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/common/gds.sh
	@test -s $(TOP_SLICE_GDS) || { echo "top GDS: no slice GDS $(TOP_SLICE_GDS); make slice-gds first"; exit 1; }
	EXTRA_LEFS="$(SLICE_LEF)" EXTRA_GDS="$(CURDIR)/$(TOP_SLICE_GDS)" \
	  flow/common/gds.sh ptw_top $(TOP_BUILD)/6_final.def $@ $(TOP_BUILD)/gds

# pictures of the routed top's wires (M2 to M6), whole and around the walk
# cache's channel
$(TOP_BUILD)/6_final_wires.png: $(TOP_BUILD)/6_final.gds flow/common/gds_image.py
	$(PYTHON_EXE) flow/common/gds_image.py $< $@ 1600 540
	$(PYTHON_EXE) flow/common/gds_image.py $< $(TOP_BUILD)/6_final_wires_channel.png 1200 600 480 100 600 160

# each mode and corner of the clock-tree database, on placement parasitics
top-cts-report: $(TOP_BUILD)/cts.odb
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    (export TOP_MODE=$$mode TOP_CORNER=$$corner TOP_DB=cts.odb TOP_SPEF= TOP_STAGE=cts; \
	      $(TOP_STAGE_OPENROAD) $(CURDIR)/$(TOP_FLOW)/final_report.tcl) \
	      > $(TOP_BUILD)/cts_$${mode}_$$corner.log 2>&1 || { tail -20 $(CURDIR)/$(TOP_BUILD)/cts_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h "^mode\|^worst\|^tns" $(TOP_BUILD)/reports/cts_*_*.rpt

# picture of the routed top
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.odb flow/common/layout_boxes.tcl flow/common/layout_image.py
	IMAGE_DB=$(TOP_BUILD)/6_final.odb IMAGE_BOXES=$(TOP_BUILD)/6_final.boxes \
	  openroad -no_splash -exit -threads 1 flow/common/layout_boxes.tcl > $(TOP_BUILD)/image_final.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(TOP_BUILD)/6_final.boxes $@

# picture of the placed top
top-image: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/common/layout_boxes.tcl flow/common/layout_image.py
	IMAGE_DB=$(TOP_BUILD)/place.odb IMAGE_BOXES=$(TOP_BUILD)/place.boxes \
	  openroad -no_splash -exit -threads 1 flow/common/layout_boxes.tcl > $(TOP_BUILD)/image.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/layout_image.py $(TOP_BUILD)/place.boxes $@

# the floorplan check must fail on a copy with planted faults
top-check-test: $(TOP_BUILD)/floorplan.odb
	$(PYTHON_EXE) tests/cases/ptw_top_floorplan_fault.py $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/fault.def
	! $(PYTHON_EXE) scripts/check_top_floorplan.py $(TOP_BUILD)/fault.def $(SLICE_LEF) > $(TOP_BUILD)/fault_check.txt
	grep -q "FAIL u_slice5 is N, the south row needs FS" $(TOP_BUILD)/fault_check.txt
	grep -q "FAIL pin scan_out\[37\] is on the left side, planned bottom" $(TOP_BUILD)/fault_check.txt
	grep -q "FAIL pin scan_in\[68\] is on the top side, planned right" $(TOP_BUILD)/fault_check.txt
	@echo "check_top_floorplan.py caught every planted fault"

# signoff's feed points come from the floorplan's outline; the file is
# committed, and top-bumps-check fails when it no longer matches
top-bumps: $(TOP_BUILD)/floorplan.odb
	$(PYTHON_EXE) $(TOP_FLOW)/bumps.py --def $(TOP_BUILD)/floorplan.def --toml signoff/ptw_top.bumps.toml

top-bumps-check: $(TOP_BUILD)/floorplan.odb
	$(PYTHON_EXE) $(TOP_FLOW)/bumps.py --def $(TOP_BUILD)/floorplan.def --check signoff/ptw_top.bumps.toml

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-cts-report top-grt top-route top-eco top-gds top-routed-image top-wires-image top-image top-bumps top-bumps-check top-check-test FORCE
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-scan: $(TOP_BUILD)/scan.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-wires-image: $(TOP_BUILD)/6_final_wires.png
top-routed-image: $(TOP_BUILD)/6_final.png
FORCE:
