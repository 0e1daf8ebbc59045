include tools/checks_tools.mk

CHECKS := $(BUILD)/checks

# INPUTS
# The checks read the netlists and layouts that the sign-off configurations name, and the final netlists and
# parasitics that sign-off itself writes.
signoff_file = $(shell python3 scripts/signoff_file.py signoff/$(1).toml $(2))
LANE_LAYOUT := $(call signoff_file,fhgw_lane,def)
TOP_LAYOUT := $(call signoff_file,fhgw_top,def)
LANE_SYNTH := $(call signoff_file,fhgw_lane,synth)
TOP_SYNTH := $(call signoff_file,fhgw_top,synth)
LANE_NETLIST := $(CHECKS)/lane/netlist.v
TOP_NETLIST := $(CHECKS)/top/netlist.v
LANE_ABSTRACT := $(LANE)/fhgw_lane.lef
LANE_PLACED := $(LANE)/3_3_place.def
LANE_SIGNOFF := $(BUILD)/signoff/fhgw_lane
TOP_SIGNOFF := $(BUILD)/signoff/fhgw_top
BLOCK_VIEWS := $(BUILD)/views
CORNERS := SS FF
MODES := func shift

KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# TARGETS
# The specification sets no bound on clock skew, so skew within a level and each lane placement's balance
# against the top take 5% of the core period, the bar that sign-off sets for registers on port paths in ASAP7.
# The clock and scan pins follow the floorplan in the design plan.
UTILIZATION_TARGET := 54
UTILIZATION_TOLERANCE := 1
CHANNEL_MAX_UM := 12
SLVT_MAX_PCT := 35
CLOCK_SKEW_MAX_PS := 45
CLOCK_BALANCE_MAX_PS := 45
# The CPRI capture flops are clocked early on purpose, within the 5% of the period that port registers may lie
# from the mean.
CPRI_CAPTURE := g_link*.u_deframer.word_data* g_link*.u_deframer.word_valid* g_link*.u_deframer.word_hfs*
PORT_SKEW_MAX_PS := 45
TOP_PIN_SIDES := cpri* west clk north axis_* east apb_* north pclk north presetn north rst_n north scan_en north \
	scan_in?17? north scan_out?17? north scan_in* west scan_out* east

CHECK_TARGETS := check-scan check-reset check-targets check-flat-timing
FAULTS := scan-cut scan-enable reset-lane reset-top utilization outline lane-pins top-pins lane-facing channels slvt \
	clock-tree flat-timing

.PHONY: checks $(CHECK_TARGETS) check-scan-lane check-scan-top check-reset-lane check-reset-top check-utilization \
	check-outline check-pin-sides check-channels check-slvt check-clock-tree check-faults $(addprefix fault-,$(FAULTS))

# Every check runs, and the target fails if any of them failed.
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(CHECK_TARGETS)

# report LOG: the verdict lines of a check's log
report = { grep -E '^(ok|FAIL|note)|^[A-Za-z][A-Za-z ]*: ' $(1) || tail -5 $(1); }

# models OUT, NETLISTS: functional models of the kit cells that the netlists use, from the kit's Liberty
models = python3 scripts/cell_models.py --liberty $(CELL_LIBERTY) --netlist $(2) \
	--skip $(basename $(notdir $(MACRO_MODELS))) -o $(1)/cells.v > $(1)/models.log 2>&1 || { cat $(1)/models.log; exit 1; }

# NETLISTS FROM THE LAYOUTS
$(CHECKS)/lane/netlist.v: $(LANE_LAYOUT) scripts/write_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST=$@ $(call layout_query,scripts/write_netlist.tcl,$(CHECKS)/lane/netlist.log) \
	|| (tail -5 $(CHECKS)/lane/netlist.log; exit 1)

$(CHECKS)/top/netlist.v: $(TOP_LAYOUT) $(LANE_ABSTRACT) scripts/write_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< BLOCK_LEF=$(LANE_ABSTRACT) NETLIST=$@ \
	$(call layout_query,scripts/write_netlist.tcl,$(CHECKS)/top/netlist.log) || (tail -5 $(CHECKS)/top/netlist.log; exit 1)

# SCAN SHIFT
# scan_check OUT, TOP, CHAINS, NETLISTS, BLOCK, DEFINES
# The chains are traced in the netlist for their lengths and inversions, then every chain is shifted with
# scan_en high and both clocks at 100 MHz. A chain that cannot be traced fails and is not shifted.
scan_check = ( mkdir -p $(1) && status=0; $(call models,$(1),$(4)); \
	python3 scripts/scan_trace.py --netlist $(4) --top $(2) $(if $(5),--block $(5)) --chains $(3) \
		--include $(1)/scan_chains.svh > $(1)/trace.log 2>&1 || status=1; \
	grep -v '^ok' $(1)/trace.log; \
	printf '%s\n' $(6) +incdir+$(1) $(1)/cells.v $(MACRO_MODELS) $(4) scripts/scan_shift_tb.sv > $(1)/files.f; \
	$(call simulate,$(1)/files.f,scan_shift_tb,$(1)/shift.log) || status=1; \
	$(call report,$(1)/shift.log); \
	exit $$status )

check-scan: check-scan-lane check-scan-top

check-scan-lane: $(LANE_NETLIST)
	@echo "== scan shift, fhgw_lane"
	@$(call scan_check,$(CHECKS)/scan/lane,fhgw_lane,8,$<,,)

check-scan-top: $(TOP_NETLIST) $(LANE_NETLIST)
	@echo "== scan shift, fhgw_top"
	@$(call scan_check,$(CHECKS)/scan/top,fhgw_top,18,$^,fhgw_lane,+define+SCAN_TOP)

# FOUR-STATE RESET
# reset_check OUT, NETLISTS, DEFINES
# From an unknown start through reset and a few hundred cycles, on the synthesized netlists.
reset_check = ( mkdir -p $(1) && $(call models,$(1),$(2)); \
	printf '%s\n' $(3) $(1)/cells.v $(MACRO_MODELS) $(2) scripts/reset_x_tb.sv > $(1)/files.f; \
	status=0; $(call simulate,$(1)/files.f,reset_x_tb,$(1)/reset.log) || status=1; \
	$(call report,$(1)/reset.log); \
	exit $$status )

check-reset: check-reset-lane check-reset-top

check-reset-lane:
	@echo "== four-state reset, fhgw_lane, synthesized netlist"
	@$(call reset_check,$(CHECKS)/reset/lane,$(LANE_SYNTH),)

check-reset-top:
	@echo "== four-state reset, fhgw_top, synthesized netlists"
	@$(call reset_check,$(CHECKS)/reset/top,$(TOP_SYNTH) $(LANE_SYNTH),+define+RESET_TOP)

# LAYOUT TARGETS
# layout_check SCRIPT, LOG, ENVIRONMENT
layout_check = ( export $(3); mkdir -p $(dir $(2)); status=0; $(call layout_query,$(1),$(2)) || status=1; \
	$(call report,$(2)); exit $$status )

check-targets: check-utilization check-outline check-pin-sides check-channels check-slvt check-clock-tree

check-utilization:
	@echo "== utilization, fhgw_lane"
	@$(call layout_check,scripts/check_utilization.tcl,$(CHECKS)/layout/utilization.log,LAYOUT_DEF=$(LANE_LAYOUT) \
		UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE))

check-outline:
	@echo "== outline, fhgw_lane"
	@$(call layout_check,scripts/check_outline.tcl,$(CHECKS)/layout/outline.log,LAYOUT_DEF=$(LANE_LAYOUT))

check-pin-sides:
	@echo "== pin sides, fhgw_lane and fhgw_top"
	@status=0; \
	$(call layout_check,scripts/check_pin_sides.tcl,$(CHECKS)/layout/lane_pins.log,LAYOUT_DEF=$(LANE_LAYOUT) \
		PIN_SIDES="* south") || status=1; \
	$(call layout_check,scripts/check_pin_sides.tcl,$(CHECKS)/layout/top_pins.log,LAYOUT_DEF=$(TOP_LAYOUT) \
		BLOCK_LEF=$(LANE_ABSTRACT) BLOCK=fhgw_lane PIN_SIDES="$(TOP_PIN_SIDES)") || status=1; \
	exit $$status

check-channels:
	@echo "== channels between lanes, fhgw_top"
	@$(call layout_check,scripts/check_channels.tcl,$(CHECKS)/layout/channels.log,LAYOUT_DEF=$(TOP_LAYOUT) \
		BLOCK_LEF=$(LANE_ABSTRACT) BLOCK=fhgw_lane CHANNEL_MAX_UM=$(CHANNEL_MAX_UM))

check-slvt:
	@echo "== SLVT share, fhgw_lane, fhgw_top and the chip"
	@status=0; \
	$(call layout_check,scripts/check_vt_share.tcl,$(CHECKS)/layout/lane_slvt.log,LAYOUT_DEF=$(LANE_LAYOUT) \
		SLVT_MAX_PCT=$(SLVT_MAX_PCT)) || status=1; \
	$(call layout_check,scripts/check_vt_share.tcl,$(CHECKS)/layout/top_slvt.log,LAYOUT_DEF=$(TOP_LAYOUT) \
		BLOCK_DEF=$(LANE_LAYOUT) BLOCK_LEF=$(LANE_ABSTRACT) BLOCK=fhgw_lane SLVT_MAX_PCT=$(SLVT_MAX_PCT)) || status=1; \
	exit $$status

# The top's balance reads the lane's insertion delay at the same corner, so the lane runs first.
check-clock-tree:
	@echo "== clock skew and insertion delay, fhgw_lane and fhgw_top"
	@status=0; for corner in $(CORNERS); do \
	$(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock/lane_$$corner.log,CORNER=$$corner \
		LAYOUT_DEF=$(LANE_LAYOUT) SDC=constraints/fhgw_lane.func.sdc SPEF=$(LANE_SIGNOFF)/parasitics/$$corner.spef \
		CLOCK_RESULTS=$(CHECKS)/clock/lane_$$corner.txt CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
		CLOCK_BALANCE_MAX_PS=$(CLOCK_BALANCE_MAX_PS)) || status=1; \
	$(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock/top_$$corner.log,CORNER=$$corner \
		LAYOUT_DEF=$(TOP_LAYOUT) SDC=constraints/fhgw_top.func.sdc SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
		BLOCK=fhgw_lane BLOCK_LEF=$(LANE_ABSTRACT) BLOCK_LIBERTY=$(BLOCK_VIEWS)/fhgw_lane_$$(echo $$corner | tr A-Z a-z).lib \
		BLOCK_RESULTS=$(CHECKS)/clock/lane_$$corner.txt CLOCK_RESULTS=$(CHECKS)/clock/top_$$corner.txt \
		CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) CLOCK_BALANCE_MAX_PS=$(CLOCK_BALANCE_MAX_PS) \
		CLOCK_EARLY="$(CPRI_CAPTURE)" CLOCK_EARLY_MAX_PS=$(PORT_SKEW_MAX_PS)) || status=1; \
	done; exit $$status

# FLAT TIMING
# flat_timing MODE, CORNER: the top linked with the lane's netlist, each placement with the lane's parasitics
flat_timing = $(call layout_check,scripts/flat_timing.tcl,$(CHECKS)/flat/$(1)_$(2).log,MODE=$(1) CORNER=$(2) \
	TOP=fhgw_top BLOCK=fhgw_lane SDC=constraints/fhgw_top.$(1).sdc \
	BLOCK_NETLIST=$(LANE_SIGNOFF)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	BLOCK_SPEF=$(LANE_SIGNOFF)/parasitics/$(2).spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef \
	REPORT=$(CHECKS)/flat/$(1)_$(2).rpt)

check-flat-timing:
	@echo "== flat timing, fhgw_top with eight placements of fhgw_lane"
	@status=0; $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call flat_timing,$(mode),$(corner)) || status=1;)) \
	exit $$status

# FAULTS
# Each check runs once on a damaged copy of its input, or on an input that lacks what it needs, and must fail
# with the reason given.
FAULT_DIR := $(CHECKS)/faults

# expect_failure NAME, TEXT, MAKE ARGUMENTS
expect_failure = mkdir -p $(FAULT_DIR) && \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(3) CHECKS=$(FAULT_DIR)/$(1) > $(FAULT_DIR)/$(1).out 2>&1; then \
		echo "FAIL fault $(1): the check passed"; exit 1; \
	elif grep -q -- "$(2)" $(FAULT_DIR)/$(1).out; then \
		echo "ok   fault $(1): $$(grep -m1 -- "$(2)" $(FAULT_DIR)/$(1).out)"; \
	else \
		echo "FAIL fault $(1): the check failed without saying '$(2)'"; tail -5 $(FAULT_DIR)/$(1).out; exit 1; \
	fi

check-faults:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(addprefix fault-,$(FAULTS))

fault-scan-cut: $(LANE_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/netlist_edit.py --netlist $< --top fhgw_lane --cut-scan 2:400 -o $(FAULT_DIR)/scan_cut.v
	@$(call expect_failure,scan-cut,chain 2 stops after 400 flops,check-scan-lane LANE_NETLIST=$(FAULT_DIR)/scan_cut.v)

fault-scan-enable: $(LANE_NETLIST)
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/netlist_edit.py --netlist $< --top fhgw_lane --cut-enable 5:10 -o $(FAULT_DIR)/scan_enable.v
	@$(call expect_failure,scan-enable,FAIL chain 5 of,check-scan-lane LANE_NETLIST=$(FAULT_DIR)/scan_enable.v)

fault-reset-lane:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/netlist_edit.py --netlist $(LANE_SYNTH) --top fhgw_lane --drop-reset out_valid -o $(FAULT_DIR)/reset_lane.v
	@$(call expect_failure,reset-lane,FAIL out_valid unknown,check-reset-lane LANE_SYNTH=$(FAULT_DIR)/reset_lane.v)

fault-reset-top:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/netlist_edit.py --netlist $(TOP_SYNTH) --top fhgw_top --drop-reset axis_tvalid -o $(FAULT_DIR)/reset_top.v
	@$(call expect_failure,reset-top,FAIL axis_tvalid unknown,check-reset-top TOP_SYNTH=$(FAULT_DIR)/reset_top.v)

fault-utilization:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(LANE_LAYOUT) --drop-rows 0.1 -o $(FAULT_DIR)/short_rows.def
	@$(call expect_failure,utilization,FAIL utilization,check-utilization LANE_LAYOUT=$(FAULT_DIR)/short_rows.def)

fault-outline:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(LANE_LAYOUT) --widen 10 -o $(FAULT_DIR)/wide_lane.def
	@$(call expect_failure,outline,not square,check-outline LANE_LAYOUT=$(FAULT_DIR)/wide_lane.def)

fault-lane-pins:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(LANE_LAYOUT) --pin-to in_valid north -o $(FAULT_DIR)/north_pin.def
	@$(call expect_failure,lane-pins,pin in_valid on the north edge,check-pin-sides LANE_LAYOUT=$(FAULT_DIR)/north_pin.def)

fault-top-pins:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(TOP_LAYOUT) --pin-to axis_tvalid west -o $(FAULT_DIR)/west_stream.def
	@$(call expect_failure,top-pins,pin axis_tvalid on the west edge,check-pin-sides TOP_LAYOUT=$(FAULT_DIR)/west_stream.def)

fault-lane-facing:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(TOP_LAYOUT) --orient u_lane4 N -o $(FAULT_DIR)/unmirrored.def
	@$(call expect_failure,lane-facing,FAIL u_lane4,check-pin-sides TOP_LAYOUT=$(FAULT_DIR)/unmirrored.def)

fault-channels:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(TOP_LAYOUT) --move u_lane1 -4 0 -o $(FAULT_DIR)/wide_channel.def
	@$(call expect_failure,channels,over $(CHANNEL_MAX_UM) um,check-channels TOP_LAYOUT=$(FAULT_DIR)/wide_channel.def)

fault-slvt:
	@mkdir -p $(FAULT_DIR)
	@python3 scripts/def_edit.py $(LANE_LAYOUT) --slvt 0.4 -o $(FAULT_DIR)/slvt.def
	@$(call expect_failure,slvt,FAIL slvt.def,check-slvt LANE_LAYOUT=$(FAULT_DIR)/slvt.def)

# The placed lane has no clock tree yet, whatever stage the sign-off layout has reached.
fault-clock-tree:
	@$(call expect_failure,clock-tree,no clock tree,check-clock-tree LANE_LAYOUT=$(LANE_PLACED))

fault-flat-timing:
	@$(call expect_failure,flat-timing,no parasitics,check-flat-timing LANE_SIGNOFF=$(FAULT_DIR)/missing)
