# NOISE THRESHOLD ECO
ECO := $(BUILD)/eco

.PHONY: eco-lane-word eco-lane-word-fault

# Bits 31 to 24 of every LANE word reach the cfg_data pins of all eight lane placements of the frozen top.
eco-lane-word:
	@mkdir -p $(ECO)
	$(call simulate,eco/lane_word_tb.f,lane_word_tb,$(ECO)/lane_word.log) || { tail -20 $(ECO)/lane_word.log; exit 1; }
	grep -h 'LANE WORD PASS' $(ECO)/lane_word.log

# The same check with a wrong expectation for lane 6 must fail.
eco-lane-word-fault:
	@mkdir -p $(ECO)
	if $(call simulate,eco/lane_word_fault.f,lane_word_tb,$(ECO)/lane_word_fault.log); then \
		echo "FAIL the lane word check passed with a wrong expectation"; exit 1; fi
	grep -h 'LANE WORD FAIL' $(ECO)/lane_word_fault.log

# PATCHED COPY
# rtl/ and tb/ are copied under the build folder and the ECO's patch is applied there with no fuzz, so the frozen
# sources stay as they are. A patch that does not apply exactly stops the build.
ECO_PATCH := eco/noise_threshold.patch
ECO_SOURCES := $(shell find rtl tb -type f)

.PHONY: eco-rtl eco-rtl-fault
eco-rtl: $(ECO)/patched.stamp

$(ECO)/patched.stamp: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	patch -d $(ECO) -p1 -F0 -N --dry-run --no-backup-if-mismatch -s < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
		|| { cat $(ECO)/patch.log; echo "FAIL the ECO patch does not apply cleanly to rtl/ and tb/"; exit 1; }
	patch -d $(ECO) -p1 -F0 -N --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

# The patch must refuse a copy in which one line that it touches has changed.
eco-rtl-fault:
	rm -rf $(ECO)/fault
	mkdir -p $(ECO)/fault
	cp -r rtl tb $(ECO)/fault/
	sed -i 's/assign busy = |valid_q\[2:0\];/assign busy = |valid_q;/' $(ECO)/fault/rtl/lane/peak_search.sv
	if patch -d $(ECO)/fault -p1 -F0 -N --dry-run --no-backup-if-mismatch -s < $(ECO_PATCH); then \
		echo "FAIL the ECO patch applied to a changed copy"; exit 1; fi
	echo "ok the ECO patch refuses a changed copy"

# SYNTHESIS OF THE PATCHED LANE
ECO_LANE_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	eco/fhgw_lane_eco.json)

.PHONY: eco-synth
eco-synth: $(ECO)/lane/synth.v

$(ECO)/lane/synth.v: $(ECO)/patched.stamp eco/fhgw_lane_eco.json tools/synth.tcl tools/tools.mk flow/cells.tcl \
	constraints/fhgw_lane.func.sdc
	$(call synthesize,fhgw_lane,$(ECO_LANE_FILES),constraints/fhgw_lane.func.sdc,$(ECO)/lane,,)

# The frozen lane synthesized by the same run of the tools, for the difference that the ECO makes
$(ECO)/frozen/synth.v: $(LANE_FILES) tools/synth.tcl tools/tools.mk flow/cells.tcl constraints/fhgw_lane.func.sdc
	$(call synthesize,fhgw_lane,$(LANE_FILES),constraints/fhgw_lane.func.sdc,$(ECO)/frozen,,)

# The noise unit alone, for its own cell count and paths. Its inputs arrive at the clock edge, so a path from a
# lane register is one clock-to-output shorter here than in the lane.
.PHONY: eco-synth-unit eco-synth-frozen
eco-synth-unit: $(ECO)/noise_gate/synth.v
eco-synth-frozen: $(ECO)/frozen/synth.v

$(ECO)/noise_gate/synth.v: $(ECO)/patched.stamp eco/noise_gate.sdc tools/synth.tcl tools/tools.mk flow/cells.tcl
	$(call synthesize,noise_gate,$(ECO)/rtl/lane/noise_gate.sv,eco/noise_gate.sdc,$(ECO)/noise_gate,,)

# EQUIVALENCE OF THE PATCHED LANE
# The synthesized ECO lane against the patched RTL, before the layout ECO takes its cones.
.PHONY: eco-equiv
eco-equiv: $(ECO)/lane/synth.v
	$(call equivalence_synthesis,fhgw_lane,$(ECO)/lane/synth.v,$(ECO_LANE_FILES),$(ECO)/lane/stages,$(ECO)/lane/equiv)
