# ============================================================================
# model.mk  Murphi model checks of the fill protocol
# ============================================================================

MURPHI_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD   ?= $(abspath $(MURPHI_DIR)/../../build/murphi)
MURPHI_THREADS ?= 2
MURPHI_LIMIT   ?= 300
MURPHI_MODELS  := fill_protocol lookup_pipeline

# Each rule switch of a model, set false, must give the counterexample below.
MURPHI_BREAKS := \
  fill_protocol:STALE_CHECK_AT_BANK:hit+returns+a+word+read+before+the+last+invalidate \
  fill_protocol:FABRIC_READY_IN_SWEEP:credit+pulse+while+the+fabric+is+in+reset \
  lookup_pipeline:STALE_CHECK_AT_BANK:hit+returns+a+word+read+before+an+invalidate \
  lookup_pipeline:KILL_IN_CLEAR_CYCLE:hit+returns+a+word+read+before+an+invalidate \
  lookup_pipeline:ONE_FILL_PER_ROW:unseen \
  lookup_pipeline:WAIT_RESTARTS_ON_WRITE:unseen \
  lookup_pipeline:HIT_CLEAR_CHECKS_WRITE:unseen

.PHONY: model model-counterexamples

# ============================================================================
# Proofs
# ============================================================================

model:
	@command -v rumur > /dev/null || { echo "rumur not found on PATH"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	@set -e; \
	for name in $(MURPHI_MODELS); do \
	  rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --quiet \
	    --output $(MURPHI_BUILD)/$$name.c $(MURPHI_DIR)/$$name.m; \
	  cc -std=gnu11 -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name --colour off \
	    > $(MURPHI_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -oE '[0-9]+ states,' $(MURPHI_BUILD)/$$name.log | tr -d ','); \
	  if [ $$status -eq 124 ]; then \
	    echo "MODEL $$name FAIL: ran past $(MURPHI_LIMIT) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    echo "MODEL $$name FAIL: see $(MURPHI_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "MODEL $$name PASS: $$states ($$seconds s)"; \
	done

# ============================================================================
# Counterexamples of the rules that the models added
# ============================================================================

model-counterexamples:
	@command -v rumur > /dev/null || { echo "rumur not found on PATH"; exit 1; }
	mkdir -p $(MURPHI_BUILD)/broken
	@set -e; \
	for item in $(MURPHI_BREAKS); do \
	  name=$${item%%:*}; \
	  rest=$${item#*:}; \
	  switch=$${rest%%:*}; \
	  expect=$$(echo $${rest#*:} | tr '+' ' '); \
	  base=$(MURPHI_BUILD)/broken/$$name.$$switch; \
	  sed -E "s/^( +$$switch +): true;/\1: false;/" $(MURPHI_DIR)/$$name.m > $$base.m; \
	  grep -q -E "^ +$$switch +: false;" $$base.m || { echo "no switch $$switch in $$name"; exit 1; }; \
	  rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --quiet --output $$base.c $$base.m; \
	  cc -std=gnu11 -O2 -mcx16 -o $$base $$base.c -lpthread; \
	  timeout $(MURPHI_LIMIT) $$base --colour off > $$base.log 2>&1 || true; \
	  if grep -q "$$expect" $$base.log; then \
	    found=$$(sed -n '/error trace for the error/{n;n;p;q}' $$base.log | sed -E 's/^\s+//'); \
	    echo "BREAK $$name $$switch: $$found (trace in $$base.log)"; \
	  else \
	    echo "BREAK $$name $$switch FAIL: no counterexample"; exit 1; \
	  fi; \
	done
