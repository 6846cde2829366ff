# Hand-off views of both levels under build/handoff: GDS, abstract LEF,
# Liberty for each corner, routed netlist, SPEF and SDC.
HANDOFF = build/handoff
TOP_VIEW_CORNERS = ff tt ss

.PHONY: handoff handoff-slice handoff-top signoff slice-scan-shift-final

handoff: handoff-slice handoff-top

handoff-slice: $(SLICE_BUILD)/6_final.gds slice-abstract
	@mkdir -p $(HANDOFF)/ptw_slice
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF)/ptw_slice/ptw_slice.gds
	cp $(SLICE_BUILD)/6_final.v $(HANDOFF)/ptw_slice/ptw_slice.v
	cp $(SLICE_BUILD)/6_final.spef $(HANDOFF)/ptw_slice/ptw_slice.spef
	cp $(SLICE_ABSTRACT)/ptw_slice.lef $(SLICE_ABSTRACT)/ptw_slice_ss.lib $(SLICE_ABSTRACT)/ptw_slice_tt.lib \
	  $(SLICE_ABSTRACT)/ptw_slice_ff.lib $(HANDOFF)/ptw_slice/
	cp sdc/ptw_slice.sdc $(HANDOFF)/ptw_slice/

handoff-top: $(TOP_BUILD)/6_final.gds flow/handoff/top_views.tcl
	@mkdir -p $(HANDOFF)/ptw_top $(TOP_BUILD)/logs
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/ptw_top/ptw_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/ptw_top/ptw_top.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/ptw_top/ptw_top.spef
	cp sdc/ptw_top.sdc $(HANDOFF)/ptw_top/
	for corner in $(TOP_VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_OUT=$(HANDOFF)/ptw_top VIEW_DB=$(TOP_BUILD)/6_final.odb \
	    VIEW_SPEF=$(TOP_BUILD)/6_final.spef SLICE_LIB=$(SLICE_ABSTRACT)/ptw_slice_$$corner.lib \
	    openroad -no_splash -exit -threads 2 -log $(TOP_BUILD)/logs/views_$$corner.log \
	    flow/handoff/top_views.tcl > /dev/null || { tail -20 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	test -s $(HANDOFF)/ptw_top/ptw_top.lef

# scan shift through every chain of the slice's final netlist
slice-scan-shift-final: $(SLICE_BUILD)/6_final.odb
	SCAN_DB=$(SLICE_BUILD)/6_final.odb SCAN_OUT=$(SLICE_BUILD)/scan_final scripts/scan_shift.sh

# Both levels to GDS and views, then signoff at each level and the
# project's own checks with their failing-input tests. Each step's log is
# under build/signoff_steps; every step runs even when one fails.
SIGNOFF_STEPS = build/signoff_steps
signoff:
	$(MAKE) --no-print-directory slice-gds slice-abstract
	$(MAKE) --no-print-directory top-gds handoff
	scripts/run_steps.sh $(SIGNOFF_STEPS) \
	  "signoff-slice|signoff run signoff/ptw_slice.toml" \
	  -- \
	  "signoff-top|signoff run signoff/ptw_top.toml" \
	  -- \
	  "flat-timing|$(MAKE) --no-print-directory flat-timing flat-timing-test" \
	  "clock-insertion|$(MAKE) --no-print-directory clock-insertion clock-insertion-test" \
	  "ir-maps|$(MAKE) --no-print-directory ir-maps ir-maps-test" \
	  "slvt-share|$(MAKE) --no-print-directory slvt-share slvt-share-test" \
	  "utilization-channels|$(MAKE) --no-print-directory utilization-channels utilization-channels-test" \
	  -- \
	  "bist-netlist|$(MAKE) --no-print-directory bist-netlist bist-netlist-test" \
	  "scan-shift|$(MAKE) --no-print-directory slice-scan-shift-final slice-scan-shift-test top-scan-shift top-scan-shift-test" \
	  "xcheck|$(MAKE) --no-print-directory xcheck xcheck-test"
