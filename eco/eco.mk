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
