# ============================================================================
# four_state.mk  Four-state reset simulation under Icarus
# ============================================================================

DESIGN_JSON        ?= design.json
FOUR_STATE_DIR     := build/four_state
FOUR_STATE_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
FOUR_STATE_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FOUR_STATE_SOURCES  = $(FOUR_STATE_RTL) $(wildcard macros/*.v) \
                      tests/four_state/clock_gate_model.sv tests/four_state/svw_reset_tb.sv

.PHONY: four-state four-state-bad

# ============================================================================
# Reset held for the minimum time
# ============================================================================
four-state:
	mkdir -p $(FOUR_STATE_DIR)/good
	iverilog -g2012 -s svw_reset_tb -o $(FOUR_STATE_DIR)/good/svw_reset_tb.vvp $(FOUR_STATE_SOURCES) \
	  > $(FOUR_STATE_DIR)/good/compile.log 2>&1
	vvp -n $(FOUR_STATE_DIR)/good/svw_reset_tb.vvp +period_ns=$(FOUR_STATE_PERIOD) \
	  > $(FOUR_STATE_DIR)/good/run.log 2>&1; \
	cat $(FOUR_STATE_DIR)/good/run.log; \
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/good/run.log

# ============================================================================
# Reset never asserted
# ============================================================================
# The bench must report a failure here. A crash or a missing verdict counts
# as a pass of the broken run, so the target then fails too.
four-state-bad:
	mkdir -p $(FOUR_STATE_DIR)/bad
	iverilog -g2012 -DRESET_HELD_HIGH -s svw_reset_tb -o $(FOUR_STATE_DIR)/bad/svw_reset_tb.vvp \
	  $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/bad/compile.log 2>&1
	vvp -n $(FOUR_STATE_DIR)/bad/svw_reset_tb.vvp +period_ns=$(FOUR_STATE_PERIOD) \
	  > $(FOUR_STATE_DIR)/bad/run.log 2>&1; \
	cat $(FOUR_STATE_DIR)/bad/run.log
	@if grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/bad/run.log; \
	then echo "four-state-bad: the run without reset failed the check, as it must"; \
	else echo "four-state-bad: the run without reset was not caught"; exit 1; fi
