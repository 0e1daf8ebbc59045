THREADS ?= 4
BUILD ?= build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBRARY_DIR := $(PLATFORM)/lib/NLDM
SLOW_LIBERTY := $(foreach flavour,RVT LVT,$(LIBRARY_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz $(LIBRARY_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(LIBRARY_DIR)/fakeram_256x128.lib $(LIBRARY_DIR)/fakeram_256x64.lib
empty :=
space := $(empty) $(empty)
comma := ,
lower = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))

# SOURCES
# The design descriptions list the RTL; before they exist every file under rtl/common and the level's folder is read.
rtl_files = $(shell if [ -f designs/$(1).json ]; then \
	python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json; \
	else ls rtl/common/*.sv $(2) 2>/dev/null; fi)
LANE_FILES := $(call rtl_files,fhgw_lane,rtl/lane/*.sv)
TOP_FILES := $(call rtl_files,fhgw_top,rtl/lane/*.sv rtl/top/*.sv)

READ_TCL := flow/read_libraries.tcl flow/read_lefs.tcl
PLACE_TCL := flow/layers.tcl flow/cells.tcl

.PHONY: all lane-synth lane-floorplan lane-ir lane-scan lane-clock-gates lane-place-global lane-stitch lane-constraints lane-place \
	lane-cts lane-grt lane-route lane-final lane-equiv lane-equiv-frozen top-equiv-frozen link-sources link-equiv-frozen \
	link-wrap-proof top-equiv-timer lane-early lane-handoff top-early top-cts top-grt top-route top-final \
	views frozen-views signoff \
	lane-views top-synth top-floorplan top-ir top-scan top-clock-gates top-place-global top-stitch top-constraints top-place \
	pictures check-floorplan clean FORCE

all: top-place pictures check-floorplan

# STAGE REDO BY CONTENT
# A stage's stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage is
# redone when what it reads has changed, not when a file was merely touched.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ cat $(2) /dev/null | sha256sum; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# LANE
$(eval $(call stamp,$(LANE)/synth.stamp,$(LANE_FILES) tools/synth.tcl tools/tools.mk flow/cells.tcl \
	constraints/fhgw_lane.func.sdc,$(LANE_FILES)))
$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call synthesize,fhgw_lane,$(LANE_FILES),constraints/fhgw_lane.func.sdc,$(LANE),,)
	cp $(LANE)/cells.txt $(LANE)/synth_cells.txt

$(eval $(call stamp,$(LANE)/floorplan.stamp,$(LANE)/synth.v flow/lane_floorplan.tcl flow/power.tcl $(READ_TCL) \
	constraints/fhgw_lane.func.sdc))
$(LANE)/1_floorplan.odb: $(LANE)/floorplan.stamp
	$(call layout,fhgw_lane,$(LANE),flow/lane_floorplan.tcl,1_floorplan)

$(eval $(call stamp,$(LANE)/ir.stamp,$(LANE)/1_floorplan.odb flow/lane_ir.tcl flow/power.tcl))
$(LANE)/1_floorplan_ir.rpt: $(LANE)/ir.stamp
	$(call layout,fhgw_lane,$(LANE),flow/lane_ir.tcl,1_floorplan_ir)

$(eval $(call stamp,$(LANE)/scan.stamp,$(LANE)/1_floorplan.odb $(LANE)/1_floorplan_ir.rpt flow/scan_swap.tcl))
$(LANE)/2_1_scan_swap.odb: $(LANE)/scan.stamp
	$(call layout,fhgw_lane,$(LANE),flow/scan_swap.tcl,2_1_scan_swap)

$(eval $(call stamp,$(LANE)/gates.stamp,$(LANE)/2_1_scan_swap.odb flow/clock_gates.tcl))
$(LANE)/2_2_clock_gates.odb: $(LANE)/gates.stamp
	$(call layout,fhgw_lane,$(LANE),flow/clock_gates.tcl,2_2_clock_gates)

$(eval $(call stamp,$(LANE)/global.stamp,$(LANE)/2_2_clock_gates.odb flow/place_global.tcl flow/checks.tcl $(PLACE_TCL) \
	constraints/fhgw_lane.func.sdc))
$(LANE)/3_1_place_global.odb: $(LANE)/global.stamp
	$(call layout,fhgw_lane,$(LANE),flow/place_global.tcl,3_1_place_global)

$(eval $(call stamp,$(LANE)/stitch.stamp,$(LANE)/3_1_place_global.odb flow/scan_stitch.tcl))
$(LANE)/3_2_scan_stitch.odb: $(LANE)/stitch.stamp
	$(call layout,fhgw_lane,$(LANE),flow/scan_stitch.tcl,3_2_scan_stitch)

# Both modes' constraints are held to the stitched design before placement ends.
$(eval $(call stamp,$(LANE)/constraints.stamp,$(LANE)/3_2_scan_stitch.odb flow/check_constraints.tcl \
	tools/hooks/check_constraints.tcl constraints/fhgw_lane.func.sdc constraints/fhgw_lane.shift.sdc))
$(LANE)/constraints_func.rpt $(LANE)/constraints_shift.rpt &: $(LANE)/constraints.stamp
	$(call check_constraints,fhgw_lane,$(LANE),func)
	$(call check_constraints,fhgw_lane,$(LANE),shift)

$(eval $(call stamp,$(LANE)/place.stamp,$(LANE)/3_2_scan_stitch.odb $(LANE)/constraints_func.rpt \
	flow/place_detail.tcl flow/checks.tcl $(PLACE_TCL) constraints/fhgw_lane.func.sdc))
$(LANE)/3_3_place.odb: $(LANE)/place.stamp
	$(call layout,fhgw_lane,$(LANE),flow/place_detail.tcl,3_3_place)

$(eval $(call stamp,$(LANE)/cts.stamp,$(LANE)/3_3_place.odb flow/lane_clock_tree.tcl flow/read_corners.tcl \
	tools/hooks/lane_clock_tree.tcl flow/checks.tcl $(PLACE_TCL) constraints/fhgw_lane.func.sdc))
$(LANE)/4_cts.odb: $(LANE)/cts.stamp
	$(call layout,fhgw_lane,$(LANE),flow/lane_clock_tree.tcl,4_cts)

$(eval $(call stamp,$(LANE)/grt.stamp,$(LANE)/4_cts.odb flow/global_route.tcl flow/read_corners.tcl $(PLACE_TCL) \
	tools/hooks/global_route.tcl constraints/fhgw_lane.func.sdc))
$(LANE)/5_1_grt.odb: $(LANE)/grt.stamp
	$(call layout,fhgw_lane,$(LANE),flow/global_route.tcl,5_1_grt)

$(eval $(call stamp,$(LANE)/route.stamp,$(LANE)/5_1_grt.odb flow/detail_route.tcl flow/layers.tcl flow/extraction.tcl \
	tools/hooks/detail_route.tcl))
$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v &: $(LANE)/route.stamp
	$(call layout,fhgw_lane,$(LANE),flow/detail_route.tcl,5_2_route)

$(eval $(call stamp,$(LANE)/final.stamp,$(LANE)/6_final.odb flow/final_report.tcl flow/extraction.tcl constraints/fhgw_lane.func.sdc))
$(LANE)/6_final.spef $(LANE)/6_final_summary.rpt &: $(LANE)/final.stamp
	$(call layout,fhgw_lane,$(LANE),flow/final_report.tcl,6_final)

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-ir: $(LANE)/1_floorplan_ir.rpt
lane-scan: $(LANE)/2_1_scan_swap.odb
lane-clock-gates: $(LANE)/2_2_clock_gates.odb
lane-place-global: $(LANE)/3_1_place_global.odb
lane-stitch: $(LANE)/3_2_scan_stitch.odb
lane-constraints: $(LANE)/constraints_func.rpt
lane-place: $(LANE)/3_3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/6_final.odb
lane-final: $(LANE)/6_final_summary.rpt
lane-equiv: $(LANE)/3_2_scan_stitch.odb
	$(call equivalence,fhgw_lane,$(LANE),$(LANE_FILES),3_2_scan_stitch)
# An RTL change after the freeze is proven against the synthesized netlists of a build of the freeze commit.
lane-equiv-frozen: $(LANE)/synth.v
	$(if $(FROZEN_BUILD),,$(error FROZEN_BUILD must name a build folder of the frozen RTL))
	$(call equivalence_netlists,fhgw_lane,$(FROZEN_BUILD)/lane/synth.v,$(LANE)/synth.v,$(LANE)/equiv_frozen,,paired)
lane-early: $(LANE)/3_3_place.odb
	signoff run signoff/fhgw_lane.toml --early $(LANE)/3_3_place.def --out $(BUILD)/signoff/fhgw_lane.early
lane-views: $(LANE)/fhgw_lane.lef

# Hardened views of the placed lane for the top, one session for each corner
$(eval $(call stamp,$(LANE)/views.stamp,$(LANE)/3_3_place.odb flow/lane_views.tcl constraints/fhgw_lane.func.sdc))
$(LANE)/fhgw_lane.lef $(LANE)/fhgw_lane_ss.lib $(LANE)/fhgw_lane_power.txt &: $(LANE)/views.stamp
	$(foreach corner,SS FF TT,CORNER=$(corner) STAGE=3_3_place VIEWS=$(LANE) \
	$(call layout,fhgw_lane,$(LANE),flow/lane_views.tcl,views_$(corner)) &&) true

# HAND-OFF VIEWS OF THE LANE
# Written from the routed lane, one session for each corner. The top's clock tree and later stages read these.
VIEWS := $(BUILD)/views
PYTHON_EXE ?= python3
$(eval $(call stamp,$(LANE)/final_views.stamp,$(LANE)/6_final.odb $(LANE)/6_final.spef \
	flow/lane_views.tcl constraints/fhgw_lane.func.sdc))
$(VIEWS)/fhgw_lane_ss.lib $(VIEWS)/fhgw_lane_ff.lib $(VIEWS)/fhgw_lane_tt.lib $(VIEWS)/fhgw_lane.lef &: $(LANE)/final_views.stamp
	mkdir -p $(VIEWS)
	$(foreach corner,SS FF TT,CORNER=$(corner) STAGE=6_final VIEWS=$(VIEWS) \
	$(call layout,fhgw_lane,$(LANE),flow/lane_views.tcl,final_views_$(corner)) &&) true

$(VIEWS)/fhgw_lane.gds: $(LANE)/6_final.def flow/stream_gds.py
	mkdir -p $(VIEWS)
	DESIGN=fhgw_lane DEF=$(LANE)/6_final.def GDS=$@ $(PYTHON_EXE) flow/stream_gds.py > $(LANE)/gds.log 2>&1 \
	|| (tail -20 $(LANE)/gds.log; exit 1)

$(VIEWS)/fhgw_lane.v: $(LANE)/6_final.v
	cp $< $@
# The kit has one set of extraction rules, so each corner's parasitics are the same file.
$(VIEWS)/fhgw_lane_ss.spef $(VIEWS)/fhgw_lane_tt.spef $(VIEWS)/fhgw_lane_ff.spef: $(LANE)/6_final.spef
	cp $< $@
$(VIEWS)/fhgw_lane.%.sdc: constraints/fhgw_lane.%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

LANE_HANDOFF := $(addprefix $(VIEWS)/fhgw_lane,.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc)
lane-handoff: $(LANE_HANDOFF)


# TOP
# The lanes enter as hardened blocks, by their abstract and their timing views.
TOP_LANE_VIEWS := $(LANE)/fhgw_lane.lef $(LANE)/fhgw_lane_ss.lib
export LANE_LEF := $(LANE)/fhgw_lane.lef
export LANE_POWER := $(LANE)/fhgw_lane_power.txt
top_layout = LANE_LIBERTY=$(LANE)/fhgw_lane_ss.lib $(call layout,fhgw_top,$(TOP),$(1),$(2))

$(eval $(call stamp,$(TOP)/synth.stamp,$(TOP_FILES) $(LANE)/fhgw_lane_ss.lib tools/synth.tcl tools/tools.mk \
	flow/cells.tcl constraints/fhgw_top.func.sdc,$(TOP_FILES)))
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,fhgw_top,$(TOP_FILES),constraints/fhgw_top.func.sdc,$(TOP),fhgw_lane,$(LANE)/fhgw_lane_ss.lib)
	cp $(TOP)/cells.txt $(TOP)/synth_cells.txt

$(eval $(call stamp,$(TOP)/floorplan.stamp,$(TOP)/synth.v $(TOP_LANE_VIEWS) flow/top_floorplan.tcl flow/power.tcl \
	$(READ_TCL) constraints/fhgw_top.func.sdc))
$(TOP)/1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_layout,flow/top_floorplan.tcl,1_floorplan)

$(eval $(call stamp,$(TOP)/ir.stamp,$(TOP)/1_floorplan.odb $(LANE)/fhgw_lane_power.txt flow/top_ir.tcl flow/power.tcl))
$(TOP)/1_floorplan_ir.rpt: $(TOP)/ir.stamp
	$(call top_layout,flow/top_ir.tcl,1_floorplan_ir)

$(eval $(call stamp,$(TOP)/scan.stamp,$(TOP)/1_floorplan.odb $(TOP)/1_floorplan_ir.rpt flow/scan_swap.tcl))
$(TOP)/2_1_scan_swap.odb: $(TOP)/scan.stamp
	$(call top_layout,flow/scan_swap.tcl,2_1_scan_swap)

$(eval $(call stamp,$(TOP)/gates.stamp,$(TOP)/2_1_scan_swap.odb flow/clock_gates.tcl))
$(TOP)/2_2_clock_gates.odb: $(TOP)/gates.stamp
	$(call top_layout,flow/clock_gates.tcl,2_2_clock_gates)

$(eval $(call stamp,$(TOP)/global.stamp,$(TOP)/2_2_clock_gates.odb flow/place_global.tcl flow/checks.tcl $(PLACE_TCL) \
	constraints/fhgw_top.func.sdc))
$(TOP)/3_1_place_global.odb: $(TOP)/global.stamp
	$(call top_layout,flow/place_global.tcl,3_1_place_global)

$(eval $(call stamp,$(TOP)/stitch.stamp,$(TOP)/3_1_place_global.odb flow/top_scan_stitch.tcl))
$(TOP)/3_2_scan_stitch.odb: $(TOP)/stitch.stamp
	$(call top_layout,flow/top_scan_stitch.tcl,3_2_scan_stitch)

$(eval $(call stamp,$(TOP)/constraints.stamp,$(TOP)/3_2_scan_stitch.odb flow/check_constraints.tcl \
	tools/hooks/check_constraints.tcl constraints/fhgw_top.func.sdc constraints/fhgw_top.shift.sdc))
$(TOP)/constraints_func.rpt $(TOP)/constraints_shift.rpt &: $(TOP)/constraints.stamp
	LANE_LIBERTY=$(LANE)/fhgw_lane_ss.lib $(call check_constraints,fhgw_top,$(TOP),func)
	LANE_LIBERTY=$(LANE)/fhgw_lane_ss.lib $(call check_constraints,fhgw_top,$(TOP),shift)

$(eval $(call stamp,$(TOP)/place.stamp,$(TOP)/3_2_scan_stitch.odb $(TOP)/constraints_func.rpt \
	flow/place_detail.tcl flow/checks.tcl $(PLACE_TCL) constraints/fhgw_top.func.sdc))
$(TOP)/3_3_place.odb: $(TOP)/place.stamp
	$(call top_layout,flow/place_detail.tcl,3_3_place)

# From the clock tree on, the top reads the views of the routed lane.
top_final_layout = LANE_VIEWS=$(VIEWS) $(call layout,fhgw_top,$(TOP),$(1),$(2))
LANE_FINAL_VIEWS := $(VIEWS)/fhgw_lane_ss.lib $(VIEWS)/fhgw_lane_ff.lib $(VIEWS)/fhgw_lane_tt.lib

$(eval $(call stamp,$(TOP)/cts.stamp,$(TOP)/3_3_place.odb $(LANE_FINAL_VIEWS) flow/top_clock_tree.tcl flow/read_corners.tcl \
	tools/hooks/top_clock_tree.tcl flow/checks.tcl $(PLACE_TCL) constraints/fhgw_top.func.sdc))
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call top_final_layout,flow/top_clock_tree.tcl,4_cts)

$(eval $(call stamp,$(TOP)/grt.stamp,$(TOP)/4_cts.odb flow/global_route.tcl flow/read_corners.tcl $(PLACE_TCL) \
	tools/hooks/global_route.tcl constraints/fhgw_top.func.sdc))
$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call top_final_layout,flow/global_route.tcl,5_1_grt)

$(eval $(call stamp,$(TOP)/route.stamp,$(TOP)/5_1_grt.odb flow/detail_route.tcl flow/layers.tcl flow/extraction.tcl \
	tools/hooks/detail_route.tcl))
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/route.stamp
	$(call top_final_layout,flow/detail_route.tcl,5_2_route)

$(eval $(call stamp,$(TOP)/final.stamp,$(TOP)/6_final.odb flow/final_report.tcl flow/extraction.tcl constraints/fhgw_top.func.sdc))
$(TOP)/6_final.spef $(TOP)/6_final_summary.rpt &: $(TOP)/final.stamp
	$(call top_final_layout,flow/final_report.tcl,6_final)

# HAND-OFF VIEWS OF THE TOP
# The lane's GDS is merged into the top's, and each Liberty view is written in a session of its own.
$(eval $(call stamp,$(TOP)/final_views.stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef \
	$(LANE_FINAL_VIEWS) flow/top_views.tcl constraints/fhgw_top.func.sdc))
$(VIEWS)/fhgw_top_ss.lib $(VIEWS)/fhgw_top_ff.lib $(VIEWS)/fhgw_top_tt.lib $(VIEWS)/fhgw_top.lef &: $(TOP)/final_views.stamp
	$(foreach corner,SS FF TT,CORNER=$(corner) LANE_LIBERTY=$(VIEWS)/fhgw_lane_$(call lower,$(corner)).lib VIEWS=$(VIEWS) \
	$(call layout,fhgw_top,$(TOP),flow/top_views.tcl,final_views_$(corner)) &&) true

$(VIEWS)/fhgw_top.gds: $(TOP)/6_final.def $(VIEWS)/fhgw_lane.gds $(LANE_LEF) flow/stream_gds.py
	DESIGN=fhgw_top DEF=$(TOP)/6_final.def GDS=$@ EXTRA_LEFS=$(LANE_LEF) EXTRA_GDS=$(VIEWS)/fhgw_lane.gds \
	$(PYTHON_EXE) flow/stream_gds.py > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

$(VIEWS)/fhgw_top.v: $(TOP)/6_final.v
	cp $< $@
$(VIEWS)/fhgw_top_ss.spef $(VIEWS)/fhgw_top_tt.spef $(VIEWS)/fhgw_top_ff.spef: $(TOP)/6_final.spef
	cp $< $@
$(VIEWS)/fhgw_top.%.sdc: constraints/fhgw_top.%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

TOP_HANDOFF := $(addprefix $(VIEWS)/fhgw_top,.gds .lef _ss.lib _tt.lib _ff.lib .v _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc)
views: $(LANE_HANDOFF) $(TOP_HANDOFF)

top-synth: $(TOP)/synth.v
top-equiv-frozen: $(TOP)/synth.v
	$(if $(FROZEN_BUILD),,$(error FROZEN_BUILD must name a build folder of the frozen RTL))
	$(call equivalence_netlists,fhgw_top,$(FROZEN_BUILD)/top/synth.v,$(TOP)/synth.v,$(TOP)/equiv_frozen,$(LANE)/fhgw_lane_ss.lib,reset)

# SLOT WRAP REMOVAL
# The top's only RTL change after the freeze lies in the symbol timer, and every other source of the top is checked
# to be the freeze commit's. Each link's deframer and timer are then compared alone, frozen timer against changed,
# from reset. WRAP_FAULT puts a fault into the frozen timer, and every check below must then fail. The fault slot
# moves the wrap to slot 18, first reached some 12,300 cycles after reset, and the fault frame wraps the frame offset
# at 1,792, reached some 100 cycles after reset.
FREEZE_COMMIT := 004f86e
LINK := $(BUILD)/link
WRAP_FAULT ?=
wrap_fault_slot := s/slot == 5'd19/slot == 5'd18/
wrap_fault_frame := s/== FRAMES_PER_SLOT - 11'd1/== FRAMES_PER_SLOT - 11'd128/
wrap_mark_slot := slot == 5'd18
wrap_mark_frame := FRAMES_PER_SLOT - 11'd128
frozen_timer = git show $(FREEZE_COMMIT):rtl/top/symbol_timer.sv | sed -e "$(wrap_fault_$(WRAP_FAULT))" $(1)
fault_check = $(if $(WRAP_FAULT),grep -qF "$(or $(wrap_mark_$(WRAP_FAULT)),$(error WRAP_FAULT is slot or frame))" $(1))
LINK_FROZEN_FILES := rtl/top/cpri_deframer.sv $(LINK)/frozen_rtl/symbol_timer.sv tb/equiv/cpri_link.sv
LINK_CHANGED_FILES := rtl/top/cpri_deframer.sv rtl/top/symbol_timer.sv tb/equiv/cpri_link.sv

link-sources:
	git diff --quiet $(FREEZE_COMMIT) -- $(filter-out rtl/lane/% rtl/top/symbol_timer.sv,$(TOP_FILES)) \
	|| (echo "top sources other than the symbol timer differ from $(FREEZE_COMMIT)"; exit 1)
	test "$$(git show $(FREEZE_COMMIT):designs/fhgw_top.json | python3 -c 'import json,sys; print(" ".join(json.load(sys.stdin)["files"]))')" \
	= "$(TOP_FILES)" || (echo "the top's file list differs from $(FREEZE_COMMIT)"; exit 1)

link-equiv-frozen: link-sources
	rm -rf $(LINK)/frozen_rtl
	mkdir -p $(LINK)/frozen_rtl
	$(call frozen_timer) > $(LINK)/frozen_rtl/symbol_timer.sv
	$(call fault_check,$(LINK)/frozen_rtl/symbol_timer.sv)
	$(call synthesize,cpri_link,$(LINK_FROZEN_FILES),tb/equiv/cpri_link.sdc,$(LINK)/frozen,,)
	$(call synthesize,cpri_link,$(LINK_CHANGED_FILES),tb/equiv/cpri_link.sdc,$(LINK)/changed,,)
	$(call equivalence_netlists,cpri_link,$(LINK)/frozen/synth.v,$(LINK)/changed/synth.v,$(LINK)/equiv_frozen,,unit)

# The k-induction proof stands in where the netlist comparison above ends without a verdict. One deframer feeds
# both timers, and the claims hold from the first reset edge.
link-wrap-proof: link-sources
	rm -rf $(LINK)/wrap_proof
	mkdir -p $(LINK)/wrap_proof
	cp rtl/top/cpri_deframer.sv rtl/top/symbol_timer.sv tb/equiv/timer_wrap_check.sv tb/equiv/timer_wrap_formal.v \
	tb/equiv/timer_wrap.sby $(LINK)/wrap_proof
	$(call frozen_timer,-e 's/^module symbol_timer /module symbol_timer_frozen /') \
	> $(LINK)/wrap_proof/symbol_timer_frozen.sv
	grep -q '^module symbol_timer_frozen ' $(LINK)/wrap_proof/symbol_timer_frozen.sv
	$(call fault_check,$(LINK)/wrap_proof/symbol_timer_frozen.sv)
	cd $(LINK)/wrap_proof && TMPDIR=/tmp sby -f timer_wrap.sby > sby.log 2>&1 \
	|| (grep -E 'summary|DONE' sby.log; exit 1)
	grep -h 'DONE' $(LINK)/wrap_proof/sby.log

# The top synthesized with the freeze commit's timer and today's other sources, against today's top. The wrap
# removal may change only the next states of slot bits 2 and 4 (20 in place of 0) in each link, and the sweep
# proves every other point. Each of the two netlists is then proven equal to its own RTL, which ties the netlists to
# the RTL that link-wrap-proof reads.
TOP_FROZEN_TIMER := $(BUILD)/top_frozen_timer
TOP_FROZEN_TIMER_FILES := $(filter-out rtl/top/symbol_timer.sv,$(TOP_FILES)) $(TOP_FROZEN_TIMER)/rtl/symbol_timer.sv
LANE_SLOW_LIBERTY := $(LANE)/fhgw_lane_ss.lib
TIMER_POINTS := $(foreach link,0 1,$(foreach bit,2 4,g_link[$(link)].u_timer.slot[$(bit)]))
top_rtl_proof = $(call equivalence_top_rtl,fhgw_top,$(1)/synth.v,$(2),$(1)/stages,$(1)/equiv_rtl,$(LANE_SLOW_LIBERTY),fhgw_lane)

top-equiv-timer: link-sources $(TOP)/synth.v
	rm -rf $(TOP_FROZEN_TIMER)
	mkdir -p $(TOP_FROZEN_TIMER)/rtl
	$(call frozen_timer) > $(TOP_FROZEN_TIMER)/rtl/symbol_timer.sv
	$(call fault_check,$(TOP_FROZEN_TIMER)/rtl/symbol_timer.sv)
	$(call synthesize,fhgw_top,$(TOP_FROZEN_TIMER_FILES),constraints/fhgw_top.func.sdc,$(TOP_FROZEN_TIMER),fhgw_lane,$(LANE_SLOW_LIBERTY))
	$(call equivalence_points,fhgw_top,$(TOP_FROZEN_TIMER)/synth.v,$(TOP)/synth.v,$(TOP)/equiv_timer,$(LANE_SLOW_LIBERTY),$(TIMER_POINTS))
	$(call top_rtl_proof,$(TOP_FROZEN_TIMER),$(TOP_FROZEN_TIMER_FILES))
	$(call top_rtl_proof,$(TOP),$(TOP_FILES))

top-floorplan: $(TOP)/1_floorplan.odb
top-ir: $(TOP)/1_floorplan_ir.rpt
top-scan: $(TOP)/2_1_scan_swap.odb
top-clock-gates: $(TOP)/2_2_clock_gates.odb
top-place-global: $(TOP)/3_1_place_global.odb
top-stitch: $(TOP)/3_2_scan_stitch.odb
top-constraints: $(TOP)/constraints_func.rpt
top-place: $(TOP)/3_3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/6_final.odb
top-final: $(TOP)/6_final_summary.rpt
top-early: $(TOP)/synth.v
	signoff run signoff/fhgw_top.toml --early $(TOP)/synth.v -D lane_views=$(LANE) --out $(BUILD)/signoff/fhgw_top.early

# SIGN-OFF
# Each level is built to its GDS and hand-off views, then each configuration runs whole, each lane before its top,
# and the target fails if any run or check fails. The configurations name files under build/, so this runs with
# BUILD=build.
# The frozen design runs against the release bars (--release), since nothing of it may be open. The ECO runs as
# whole runs, and SIGNOFF_ECO_ARGS=--record renews its rows of runs/signoff.csv after a change that moves its
# figures; the file is then committed.
SIGNOFF_FROZEN_ARGS ?= --release
SIGNOFF_ECO_ARGS ?=
# Cores of each run, pinned so that runs repeat. The frozen top starts first and runs longest, so it gets the most;
# at most 15 are busy at once, 14 once both tops run.
SIGNOFF_JOBS_fhgw_lane ?= 6
SIGNOFF_JOBS_fhgw_top ?= 8
SIGNOFF_JOBS_fhgw_lane_eco ?= 7
SIGNOFF_JOBS_fhgw_top_eco ?= 6
# Two chains run side by side once the frozen design is built: the frozen lane, the frozen top and the project's
# checks on them; and the ECO's build (with the edited netlist that its sign-off compares), the ECO lane and the top
# with ECO lanes. A top starts only when its lane's run has ended, because it counts that run's power and its levels
# check reads that run's verdict. The checks on the build with ECO lanes follow both chains, so that no two makes
# share the build at once. Each run's output goes to its log, with its time and peak memory beside it.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
signoff_level = /usr/bin/time -v -o $(SIGNOFF_LOGS)/$(1).time \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1
frozen-views: $(LANE_HANDOFF) $(TOP_HANDOFF)

signoff: frozen-views
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( s=0; $(call signoff_level,fhgw_lane,$(SIGNOFF_FROZEN_ARGS)) || s=1; \
	  $(call signoff_level,fhgw_top,$(SIGNOFF_FROZEN_ARGS)) || s=1; \
	  $(MAKE) --no-print-directory checks > $(SIGNOFF_LOGS)/checks.log 2>&1 || s=1; exit $$s ) & frozen=$$!; \
	( s=0; $(MAKE) --no-print-directory eco-lane eco-views > $(SIGNOFF_LOGS)/eco_build.log 2>&1 || exit 1; \
	  $(call signoff_level,fhgw_lane_eco,$(SIGNOFF_ECO_ARGS)) || s=1; \
	  $(call signoff_level,fhgw_top_eco,$(SIGNOFF_ECO_ARGS)) || s=1; exit $$s ) & eco=$$!; \
	wait $$frozen || status=1; wait $$eco || status=1; \
	$(MAKE) --no-print-directory checks-eco > $(SIGNOFF_LOGS)/checks_eco.log 2>&1 || status=1; \
	tail -qn1 $(addprefix $(SIGNOFF_LOGS)/,fhgw_lane.log fhgw_lane_eco.log fhgw_top.log fhgw_top_eco.log); \
	grep -hE '^(ok|FAIL)' $(SIGNOFF_LOGS)/checks.log $(SIGNOFF_LOGS)/checks_eco.log; \
	exit $$status

# PICTURES
# Drawn by the open layout viewer from each level's placed DEF.
doc/fhgw_lane_placed.png: $(LANE)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/3_3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=320 \
	openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(LANE)/picture.log 2>&1 || (tail -20 $(LANE)/picture.log; exit 1)

doc/fhgw_top_placed.png: $(TOP)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS=$(LANE_LEF) PICTURE_DEF=$(TOP)/3_3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

doc/fhgw_lane_routed.png: $(LANE)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_DEF=$(LANE)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(LANE)/picture_routed.log 2>&1 || (tail -20 $(LANE)/picture_routed.log; exit 1)

doc/fhgw_top_routed.png: $(TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_LEFS=$(LANE_LEF) PICTURE_DEF=$(TOP)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture_routed.log 2>&1 || (tail -20 $(TOP)/picture_routed.log; exit 1)

# The whole top from its GDS, with the lanes' contents, drawn by KLayout.
doc/fhgw_top_gds.png: $(VIEWS)/fhgw_top.gds flow/gds_picture.py
	PICTURE_GDS=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 $(PYTHON_EXE) flow/gds_picture.py > $(TOP)/picture_gds.log 2>&1 \
	|| (tail -20 $(TOP)/picture_gds.log; exit 1)

pictures: doc/fhgw_lane_placed.png doc/fhgw_top_placed.png doc/fhgw_lane_routed.png doc/fhgw_top_routed.png doc/fhgw_top_gds.png

# CHECKS
check-floorplan: $(LANE)/3_3_place.odb $(TOP)/3_3_place.odb
	DESIGN=fhgw_lane BUILD=$(LANE) openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LANE)/check_floorplan.log 2>&1 \
	|| (grep -E '^(ok|FAIL)' $(LANE)/check_floorplan.log; exit 1)
	DESIGN=fhgw_top BUILD=$(TOP) openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1 \
	|| (grep -E '^(ok|FAIL)' $(TOP)/check_floorplan.log; exit 1)
	grep -hE '^(ok|FAIL)' $(LANE)/check_floorplan.log $(TOP)/check_floorplan.log

clean:
	rm -rf $(LANE) $(TOP) $(VIEWS)

FORCE:

include scripts/checks.mk
include scripts/ci.mk
include eco/eco.mk
include eco/eco_lane.mk
include eco/eco_top.mk
