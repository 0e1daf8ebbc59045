SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesize TOP, FILES, SDC, OUT, BLACKBOXES, EXTRA_LIBERTY
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" \
	SYNTH_EXTRA_LIBS="$(6)" THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) --run-record $(4)/synth.record.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| (tail -30 $(4)/synth.log; exit 1)
endef

# layout DESIGN, BUILD, SCRIPT, LOG
# A script whose name stands in hooks/ gets that file as its stage hook.
define layout
	DESIGN=$(1) BUILD=$(2) $(if $(wildcard tools/hooks/$(notdir $(3))),STAGE_HOOK=tools/hooks/$(notdir $(3))) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1 || (tail -30 $(2)/$(4).log; exit 1)
endef

# check_constraints DESIGN, BUILD, MODE
# The run stops at any constraint that names nothing, and its end checks are those that the hook names.
define check_constraints
	STAGE_HOOK=tools/hooks/check_constraints.tcl MODE=$(3) DESIGN=$(1) BUILD=$(2) \
	$(LAYOUT_TOOL) --no-guess -threads $(THREADS) -no_splash -exit flow/check_constraints.tcl \
	> $(2)/constraints_$(3).log 2>&1 || (tail -30 $(2)/constraints_$(3).log; exit 1)
endef

# equivalence DESIGN, BUILD, FILES, STAGE
# The proof runs in the build's real folder with its inputs one folder below, as the checker asks. The scan outputs
# are taken off both sides (the RTL ties them low), scan_en is held at 0 and rst_n resets both designs. Registers
# are matched by the checker rather than paired one to one, because the reference's registers are unnamed word
# cells and a paired job finds no partner for them.
# The reference's x values (case arms that match nothing, reads past the end of an array, the 12-entry FIFO's
# head among them) are don't-care, as in synthesis. Held free, they left every proof without a verdict.
EQUIVALENCE_WALL ?= 600
define equivalence
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	cp -r $(2)/stages $(2)/equiv/in/stages
	DESIGN=$(1) BUILD=$(2) STAGE=$(4) NETLIST=$(2)/equiv/in/net.v $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit \
	flow/equivalence_netlist.tcl > $(2)/equiv/netlist.log 2>&1 || (tail -20 $(2)/equiv/netlist.log; exit 1)
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port scan_out \
	--findings $(2)/equiv/in/ref.findings -o $(2)/equiv/in/ref.v $(3) > $(2)/equiv/ref.log 2>&1 \
	|| (tail -20 $(2)/equiv/ref.log; exit 1)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(2)/equiv/job.yaml
	cd $$(realpath $(2)/equiv) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	|| (grep -E 'Verdict|diagnosis' run.log | cut -c1-400; exit 1)
	grep -h Verdict $(2)/equiv/run.log
endef

# equivalence_synthesis DESIGN, NETLIST, FILES, STAGES, FOLDER
# Proves a synthesized netlist of one clock equal to its RTL from the reset rst_n, with the stages of synthesis as
# hints. The netlist has no scan chains yet, so scan_en is held at 0 and scan_out, tied low on both sides, stays.
# The reference's x values are don't-care, as in the lane's job after layout.
define equivalence_synthesis
	rm -rf $(5)
	mkdir -p $(5)/in
	cp $(2) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
	--findings $(5)/in/ref.findings -o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; exit 1)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	|| (grep -E 'Verdict|diagnosis' run.log | cut -c1-400; exit 1)
	grep -h Verdict $(5)/run.log
endef

# equivalence_netlists DESIGN, GOLDEN, CANDIDATE, FOLDER, EXTRA_LIBERTY, CLAIM
# Proves a synthesized netlist equal to an earlier one of the same level, as an RTL change that keeps the
# function needs. CLAIM paired compares register by register, which suits a change that keeps every register
# name. CLAIM reset compares both designs from the reset of every domain, for a change whose next-state logic
# differs only in states that the reset never reaches. Two clocks then need control_rule off and
# best_effort crossings, which leaves glitches and crossings unchecked. CLAIM unit compares a unit of one clock and
# no scan port from the reset rst_n.
define equivalence_netlists
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(2) $(4)/in/golden.v
	cp $(3) $(4)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBERTY) $(realpath $(5)),'$(lib)'))]"; \
	  $(if $(filter paired,$(6)),echo "registers: paired"; echo "clock: ['clk']";) \
	  $(if $(filter reset,$(6)),echo "mode: reset"; echo "reset: {rst_n: 0$(comma) presetn: 0}"; echo "reset_cycles: 4"; \
	  echo "clock: ['clk'$(comma) 'pclk']"; echo "control_rule: off"; echo "crossings: best_effort";) \
	  $(if $(filter unit,$(6)),echo "mode: reset"; echo "reset: {rst_n: 0}"; echo "reset_cycles: 2"; echo "clock: ['clk']";, \
	  echo "constants: {scan_en: 0}";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	|| (grep -E 'Verdict|diagnosis' run.log | cut -c1-400; exit 1)
	grep -h Verdict $(4)/run.log
endef

# equivalence_points DESIGN, GOLDEN, CANDIDATE, FOLDER, EXTRA_LIBERTY, REGISTERS
# Compares two netlists of the top register by register in one sweep, and passes where the points that differ are
# the next states of exactly the REGISTERS named, every other point being proven. It shows that a change stays
# inside those registers' logic, which another proof has to cover.
define equivalence_points
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(2) $(4)/in/golden.v
	cp $(3) $(4)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBERTY) $(realpath $(5)),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 64"; \
	  echo "clock: ['clk'$(comma) 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 || true
	grep -h Verdict $(4)/run.log | cut -c1-400
	python3 tools/hooks/points_left.py $(4)/report.json $(foreach register,$(6),'$(register)')
endef

# equivalence_top_rtl DESIGN, NETLIST, FILES, STAGES, FOLDER, EXTRA_LIBERTY, BLACKBOXES
# Proves a synthesized netlist of the top equal to its RTL from the reset of both domains, with the stages of
# synthesis as hints. The x values of the reference are don't-care, as in the lane's job, and the two clocks need
# control_rule off and best_effort crossings.
define equivalence_top_rtl
	rm -rf $(5)
	mkdir -p $(5)/in
	cp $(2) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(6),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	--findings $(5)/in/ref.findings -o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; exit 1)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma),$(foreach lib,$(SLOW_LIBERTY) $(realpath $(6)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0$(comma) presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk'$(comma) 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "crossings: best_effort"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	|| (grep -E 'Verdict|diagnosis' run.log | cut -c1-400; exit 1)
	grep -h Verdict $(5)/run.log | cut -c1-400
endef
