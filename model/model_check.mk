# ============================================================================
# model_check.mk  Reference model checks and skip vectors
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_TOP   := $(patsubst %/,%,$(dir $(MODEL_DIR)))
MODEL_BUILD := $(MODEL_TOP)/build/model
SKIP_CASES  := $(MODEL_TOP)/tests/cases/skip_cases.txt
PYTHON      ?= python3

.PHONY: model-check skip-cases

# ----------------------------------------------------------------------------
# Property and self checks
# ----------------------------------------------------------------------------

model-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/check_model.py --work $(MODEL_BUILD) --cases $(SKIP_CASES)

# ----------------------------------------------------------------------------
# Skip vectors
# ----------------------------------------------------------------------------

skip-cases:
	mkdir -p $(dir $(SKIP_CASES))
	$(PYTHON) -B $(MODEL_DIR)/svw_model.py skip-cases --output $(SKIP_CASES)
