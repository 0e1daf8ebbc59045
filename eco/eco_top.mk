# TOP WITH ECO LANES
# The top keeps its frozen layout, netlist and parasitics, because the ECO lane keeps the outline and every pin.
# Its GDS takes the ECO lane's GDS, and its timing views read the ECO lane's Liberty, one session for each corner.
$(eval $(call stamp,$(ECO_VIEWS)/top_views.stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef \
	$(ECO_VIEWS)/fhgw_lane_ss.lib $(ECO_VIEWS)/fhgw_lane_ff.lib $(ECO_VIEWS)/fhgw_lane_tt.lib flow/top_views.tcl \
	constraints/fhgw_top.func.sdc))
$(ECO_VIEWS)/fhgw_top_ss.lib $(ECO_VIEWS)/fhgw_top_ff.lib $(ECO_VIEWS)/fhgw_top_tt.lib $(ECO_VIEWS)/fhgw_top.lef &: \
	$(ECO_VIEWS)/top_views.stamp
	$(foreach corner,SS FF TT,CORNER=$(corner) LANE_LIBERTY=$(ECO_VIEWS)/fhgw_lane_$(call lower,$(corner)).lib \
	VIEWS=$(ECO_VIEWS) $(call layout,fhgw_top,$(TOP),flow/top_views.tcl,eco_views_$(corner)) &&) true

$(ECO_VIEWS)/fhgw_top.gds: $(TOP)/6_final.def $(ECO_VIEWS)/fhgw_lane.gds $(ECO_VIEWS)/fhgw_lane.lef flow/stream_gds.py
	DESIGN=fhgw_top DEF=$(TOP)/6_final.def GDS=$@ EXTRA_LEFS=$(ECO_VIEWS)/fhgw_lane.lef \
	EXTRA_GDS=$(ECO_VIEWS)/fhgw_lane.gds $(PYTHON_EXE) flow/stream_gds.py > $(ECO_LANE)/top_gds.log 2>&1 \
	|| (tail -20 $(ECO_LANE)/top_gds.log; exit 1)

$(ECO_VIEWS)/fhgw_top.v: $(TOP)/6_final.v
	cp $< $@
$(ECO_VIEWS)/fhgw_top_ss.spef $(ECO_VIEWS)/fhgw_top_tt.spef $(ECO_VIEWS)/fhgw_top_ff.spef: $(TOP)/6_final.spef
	cp $< $@
$(ECO_VIEWS)/fhgw_top.%.sdc: constraints/fhgw_top.%.sdc
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_TOP_HANDOFF := $(addprefix $(ECO_VIEWS)/fhgw_top,.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc \
	.shift.sdc)

.PHONY: eco-views eco-top-views checks-eco
eco-top-views: $(ECO_TOP_HANDOFF)
eco-views: $(ECO_LANE_HANDOFF) $(ECO_TOP_HANDOFF)
views: $(ECO_LANE_HANDOFF) $(ECO_TOP_HANDOFF)

# The project's own checks on the build with ECO lanes: the same scripts, reading the ECO lane's layout, views,
# synthesized netlist and sign-off results, and the top's sign-off run with ECO lanes.
checks-eco:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECK_TARGETS) CHECKS=$(BUILD)/checks_eco \
		LANE_LAYOUT=$(ECO_LANE)/6_final.def LANE_SYNTH=$(ECO)/lane/synth.v LANE_ABSTRACT=$(ECO_VIEWS)/fhgw_lane.lef \
		LANE_SIGNOFF=$(BUILD)/signoff/fhgw_lane_eco TOP_SIGNOFF=$(BUILD)/signoff/fhgw_top_eco BLOCK_VIEWS=$(ECO_VIEWS)
