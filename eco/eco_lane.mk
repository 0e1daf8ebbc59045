# LAYOUT OF THE NOISE THRESHOLD ECO
# The change is made on a copy of the frozen routed lane in $(LANE), whatever that holds when the stage runs.
ECO_LANE := $(BUILD)/eco_lane
ECO_VIEWS := $(BUILD)/eco_views
# The timing ECO gives some cells the SLVT flavour, so the comparison reads those views too.
ECO_LIBERTY := $(SLOW_LIBERTY) $(foreach group,AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120 \
	SIMPLE_SLVT_SS_nldm_211120,$(LIBRARY_DIR)/asap7sc7p5t_$(group).lib.gz)
ECO_FLOW_TCL := flow/read_corners.tcl flow/read_lefs.tcl flow/layers.tcl flow/cells.tcl flow/checks.tcl \
	flow/extraction.tcl constraints/fhgw_lane.func.sdc
ECO_LAYOUT_TCL := eco/lane_eco.tcl eco/lane_eco_edits.tcl eco/lane_eco_splice.tcl eco/splice_def.py $(ECO_FLOW_TCL)
ECO_TIMING_TCL := eco/lane_eco_parasitics.tcl eco/lane_eco_timing.tcl eco/lane_eco_reroute.tcl $(ECO_FLOW_TCL)
ECO_TIMING := $(ECO_LANE)/timing

# The changed nets are routed in the ECO's session (session), where the router may move frozen wires to make way,
# or in one of their own against the frozen wires held as special wires and spliced into the patched DEF (splice).
ECO_ROUTE ?= splice

.PHONY: eco-lane eco-lane-edits eco-lane-final eco-lane-views eco-lane-check eco-lane-check-fault eco-lane-scan

# The edit list: the new netlist's cones for every endpoint that the change alters, the frozen cells that
# stay, and the frozen pins that move to new nets
$(eval $(call stamp,$(ECO_LANE)/edits.stamp,$(LANE)/6_final.v $(ECO)/lane/synth.v eco/eco_cones.py scripts/netlist.py))
$(ECO_LANE)/edits.tcl $(ECO_LANE)/cones.rpt &: $(ECO_LANE)/edits.stamp
	python3 eco/eco_cones.py --frozen $(LANE)/6_final.v --new $(ECO)/lane/synth.v --liberty $(ECO_LIBERTY) \
		--edits $(ECO_LANE)/edits.tcl --report $(ECO_LANE)/cones.rpt

# The edited netlist, which sign-off takes as the synthesized one, is written in a session of its own, because the
# layout stage's incremental global route would route again every net that the write's clock pins touch.
$(eval $(call stamp,$(ECO_LANE)/netlist.stamp,$(LANE)/6_final.odb $(ECO_LANE)/edits.tcl eco/lane_eco_edits.tcl \
	eco/lane_eco_netlist.tcl flow/read_corners.tcl))
$(ECO_LANE)/eco_edit.v: $(ECO_LANE)/netlist.stamp
	FROZEN=$(LANE) $(call layout,fhgw_lane,$(ECO_LANE),eco/lane_eco_netlist.tcl,eco_netlist)

# The routes of the ECO depend on the thread count, which is pinned for its layout, timing and closing stages so
# that they repeat whatever THREADS the command gives; "private" keeps the pin off the frozen stages that they
# depend on.
# The frozen database that the stage starts from is named by its DEF's checksum in frozen.md5.
$(eval $(call stamp,$(ECO_LANE)/layout.stamp,$(LANE)/6_final.odb $(ECO_LANE)/edits.tcl $(ECO_LAYOUT_TCL),$(ECO_ROUTE)))
$(ECO_LANE)/eco_routed.def: private override THREADS := 6
$(ECO_LANE)/eco_routed.def: $(ECO_LANE)/layout.stamp
	md5sum $(LANE)/6_final.def > $(ECO_LANE)/frozen.md5
	rm -f $(ECO_LANE)/eco_routed.def
	ECO_ROUTE=$(ECO_ROUTE) FROZEN=$(LANE) $(call layout,fhgw_lane,$(ECO_LANE),eco/lane_eco.tcl,eco)
ifeq ($(ECO_ROUTE),splice)
	$(call layout,fhgw_lane,$(ECO_LANE),eco/lane_eco_splice.tcl,eco_splice)
	python3 eco/splice_def.py --patched $(ECO_LANE)/eco_patched.def --routed $(ECO_LANE)/eco_splice.def \
		--frozen $(LANE)/6_final.def --output $(ECO_LANE)/eco_routed.def --report $(ECO_LANE)/eco_splice.rpt
endif

# TIMING ECO
# The routed change is timed on sign-off's own extraction and mended where it fails. Nets whose pins or cells moved,
# and nets that run far from their pins on a failing path, lose their wires and are routed again with every wire
# free (eco/lane_eco_reroute.tcl). Those routes can break a limit elsewhere, so the stage runs again on its own result
# until it finds nothing to mend, at most four times.
ECO_TIMING_ROUNDS := 1 2 3 4
$(eval $(call stamp,$(ECO_TIMING)/timing.stamp,$(ECO_LANE)/eco_routed.def $(ECO_TIMING_TCL),$(ECO_TIMING_ROUNDS)))
$(ECO_TIMING)/timed.def: private override THREADS := 6
$(ECO_TIMING)/timed.def: $(ECO_TIMING)/timing.stamp
	rm -rf $@ $(ECO_TIMING)/round*
	routed=$(ECO_LANE)/eco_routed.def; \
	for round in $(ECO_TIMING_ROUNDS); do \
		folder=$(ECO_TIMING)/round$$round; \
		mkdir -p $$folder; \
		DESIGN=fhgw_lane BUILD=$$folder ROUTED_DEF=$$routed openroad -threads $(THREADS) -no_init -no_splash -exit \
			eco/lane_eco_parasitics.tcl > $$folder/parasitics.log 2>&1 || { tail -20 $$folder/parasitics.log; exit 1; }; \
		ROUND=$$round LAST_ROUND=$(lastword $(ECO_TIMING_ROUNDS)) ROUTED_DEF=$$routed FROZEN_DEF=$(LANE)/6_final.def $(call layout,fhgw_lane,$$folder,eco/lane_eco_timing.tcl,timing) || exit 1; \
		if grep -q "^changes none" $$folder/eco_timing.rpt; then break; fi; \
		$(call layout,fhgw_lane,$$folder,eco/lane_eco_reroute.tcl,eco_reroute) || exit 1; \
		routed=$$folder/eco_timed.def; \
	done; \
	cp $$routed $@

# CLOSING
# The route of the timing rounds is carried on by the router with every wire free until no marker is left.
ECO_CLOSE := $(ECO_LANE)/close
$(eval $(call stamp,$(ECO_CLOSE)/close.stamp,$(ECO_TIMING)/timed.def eco/lane_eco_close.tcl $(ECO_FLOW_TCL)))
$(ECO_CLOSE)/eco_closed.def: private override THREADS := 6
$(ECO_CLOSE)/eco_closed.def: $(ECO_CLOSE)/close.stamp
	rm -f $@
	ROUTED_DEF=$(ECO_TIMING)/timed.def $(call layout,fhgw_lane,$(ECO_CLOSE),eco/lane_eco_close.tcl,close)

$(ECO_LANE)/6_final.odb $(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v &: $(ECO_CLOSE)/eco_closed.def
	cp $< $(ECO_LANE)/6_final.def
	$(call layout,fhgw_lane,$(ECO_LANE),eco/lane_eco_spliced.tcl,eco_spliced)

# The hand-off SPEF, which the views are timed on, is sign-off's extraction: on the router's own, layout L15 read
# setup -11.6 ps where sign-off read +5.4, and the Liberty view would carry that as a minimum period.
$(eval $(call stamp,$(ECO_LANE)/final.stamp,$(ECO_LANE)/6_final.odb flow/final_report.tcl flow/extraction.tcl \
	eco/lane_eco_parasitics.tcl constraints/fhgw_lane.func.sdc))
$(ECO_LANE)/6_final.spef $(ECO_LANE)/6_final_summary.rpt &: $(ECO_LANE)/final.stamp
	$(call layout,fhgw_lane,$(ECO_LANE),flow/final_report.tcl,6_final)
	mkdir -p $(ECO_LANE)/extraction
	DESIGN=fhgw_lane BUILD=$(ECO_LANE)/extraction ROUTED_DEF=$(ECO_LANE)/6_final.def openroad -threads $(THREADS) \
		-no_init -no_splash -exit eco/lane_eco_parasitics.tcl > $(ECO_LANE)/extraction/parasitics.log 2>&1 \
		|| (tail -20 $(ECO_LANE)/extraction/parasitics.log; exit 1)
	cp $(ECO_LANE)/extraction/eco_routed.spef $(ECO_LANE)/6_final.spef

# HAND-OFF VIEWS OF THE ECO LANE
# Written as the frozen lane's are, one session for each corner
$(eval $(call stamp,$(ECO_LANE)/views.stamp,$(ECO_LANE)/6_final.odb $(ECO_LANE)/6_final.spef flow/lane_views.tcl \
	constraints/fhgw_lane.func.sdc))
$(ECO_VIEWS)/fhgw_lane_ss.lib $(ECO_VIEWS)/fhgw_lane_ff.lib $(ECO_VIEWS)/fhgw_lane_tt.lib $(ECO_VIEWS)/fhgw_lane.lef &: \
	$(ECO_LANE)/views.stamp
	mkdir -p $(ECO_VIEWS)
	$(foreach corner,SS FF TT,CORNER=$(corner) STAGE=6_final VIEWS=$(ECO_VIEWS) \
	$(call layout,fhgw_lane,$(ECO_LANE),flow/lane_views.tcl,views_$(corner)) &&) true

$(ECO_VIEWS)/fhgw_lane.gds: $(ECO_LANE)/6_final.def flow/stream_gds.py
	mkdir -p $(ECO_VIEWS)
	DESIGN=fhgw_lane DEF=$(ECO_LANE)/6_final.def GDS=$@ $(PYTHON_EXE) flow/stream_gds.py > $(ECO_LANE)/gds.log 2>&1 \
	|| (tail -20 $(ECO_LANE)/gds.log; exit 1)

$(ECO_VIEWS)/fhgw_lane.v: $(ECO_LANE)/6_final.v
	cp $< $@
$(ECO_VIEWS)/fhgw_lane_ss.spef $(ECO_VIEWS)/fhgw_lane_tt.spef $(ECO_VIEWS)/fhgw_lane_ff.spef: $(ECO_LANE)/6_final.spef
	cp $< $@
$(ECO_VIEWS)/fhgw_lane.%.sdc: constraints/fhgw_lane.%.sdc
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_LANE_HANDOFF := $(addprefix $(ECO_VIEWS)/fhgw_lane,.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc \
	.shift.sdc)

eco-lane-edits: $(ECO_LANE)/edits.tcl
eco-lane: $(ECO_LANE)/6_final_summary.rpt $(ECO_LANE)/eco_edit.v
eco-lane-final: $(ECO_LANE)/6_final_summary.rpt
eco-lane-views: $(ECO_LANE_HANDOFF)

# The routed ECO lane carries the new netlist's function at every register, memory pin, clock gate enable and
# output, by the simulation of eco_cones.py. The frozen lane must fail the same comparison.
eco-lane-check: $(ECO_LANE)/6_final.v $(ECO)/lane/synth.v
	python3 eco/eco_cones.py --compare --frozen $(ECO_LANE)/6_final.v --new $(ECO)/lane/synth.v \
		--liberty $(ECO_LIBERTY) --report $(ECO_LANE)/compare.rpt

eco-lane-check-fault: $(LANE)/6_final.v $(ECO)/lane/synth.v
	if python3 eco/eco_cones.py --compare --frozen $(LANE)/6_final.v --new $(ECO)/lane/synth.v \
		--liberty $(ECO_LIBERTY) --report $(ECO_LANE)/compare_fault.rpt; then \
		echo "FAIL the frozen lane matched the new netlist"; exit 1; fi
	grep -h 'endpoints:' $(ECO_LANE)/compare_fault.rpt

# Every chain of the ECO lane, with its new flops, is shifted as the frozen lane's are.
$(CHECKS)/eco_lane/netlist.v: $(ECO_LANE)/6_final.def scripts/write_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST=$@ $(call layout_query,scripts/write_netlist.tcl,$(CHECKS)/eco_lane/netlist.log) \
	|| (tail -5 $(CHECKS)/eco_lane/netlist.log; exit 1)

eco-lane-scan: $(CHECKS)/eco_lane/netlist.v
	@echo "== scan shift, ECO lane"
	@$(call scan_check,$(CHECKS)/scan/eco_lane,fhgw_lane,8,$<,,)

# The [frozen] table's except list follows the layout ECO's removed cells and added flops, and is committed.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_LANE)/6_final.def
	python3 eco/frozen_except.py --frozen $(LANE)/6_final.def --eco $(ECO_LANE)/6_final.def --config signoff/fhgw_lane_eco.toml

# The routed ECO lane, with its new cells and the frozen cells that took another master marked
.PHONY: eco-picture
eco-picture: doc/fhgw_lane_eco_routed.png
doc/fhgw_lane_eco_routed.png: $(ECO_LANE)/6_final.def $(LANE)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_FROZEN_DEF=$(LANE)/6_final.def PICTURE_DEF=$(ECO_LANE)/6_final.def \
	PICTURE_PNG=$@ PICTURE_WIDTH=480 openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	> $(ECO_LANE)/picture.log 2>&1 || (tail -20 $(ECO_LANE)/picture.log; exit 1)
