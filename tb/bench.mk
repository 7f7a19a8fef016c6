# ============================================================================
# bench.mk  Builds and runs of the top-level testbench
# ============================================================================

# ============================================================================
# Sources, all taken from the design description
# ============================================================================
DESIGN_JSON   ?= design.json
BENCH_DIR     := build/tb
BENCH_THREADS := 2
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_MACROS   = $(filter-out $(BENCH_RTL),$(wildcard macros/*.v))
BENCH_CELLS    = $(BENCH_DIR)/cells.sv

.PHONY: bench bench-icarus

# ============================================================================
# Kit cell model
# ============================================================================
# The kit ships no Verilog model of its low-Vt clock gate, so a behavioural
# one is written for simulation only.
$(BENCH_CELLS):
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# ============================================================================
# Verilator
# ============================================================================
bench: $(BENCH_CELLS)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  --top-module svw_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/plusargs.txt
	status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/Vsvw_tb $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.$$name.log | tail -n 1); \
	  printf '%-32s %s\n' "$$name" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_DIR)/plusargs.txt; \
	exit $$status

# ============================================================================
# Icarus, four-state
# ============================================================================
bench-icarus: $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)/icarus
	iverilog -g2012 -s svw_tb -o $(BENCH_DIR)/icarus/svw_tb.vvp \
	  $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS)
	vvp -n $(BENCH_DIR)/icarus/svw_tb.vvp +test=conflicts +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/icarus/run.log 2>&1; \
	tail -n 12 $(BENCH_DIR)/icarus/run.log; \
	grep -q '^BENCH PASS' $(BENCH_DIR)/icarus/run.log
