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
define layout
	DESIGN=$(1) BUILD=$(2) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1 \
	|| (tail -30 $(2)/$(4).log; exit 1)
endef

# check_constraints DESIGN, BUILD, MODE
# The run stops at any constraint that names nothing, and its end checks are those that the hook names.
define check_constraints
	STAGE_HOOK=tools/hooks/check_constraints.tcl MODE=$(3) DESIGN=$(1) BUILD=$(2) \
	$(LAYOUT_TOOL) --no-guess -threads $(THREADS) -no_splash -exit flow/check_constraints.tcl \
	> $(2)/constraints_$(3).log 2>&1 || (tail -30 $(2)/constraints_$(3).log; exit 1)
endef
