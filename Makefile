# ============================================================================
# Makefile  Build, implementation and check targets for svw
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

# A plain make places the full-size design
.DEFAULT_GOAL := all

all: global-place

# ============================================================================
# Testbench
# ============================================================================
include tb/bench.mk

# ============================================================================
# Protocol models and reference model
# ============================================================================
include model/murphi/model.mk
include model/model_check.mk

# ============================================================================
# Four-state reset simulation
# ============================================================================
include tests/four_state/four_state.mk

# ============================================================================
# Implementation flow
# ============================================================================
LEVEL   ?= svw
WORK    ?= $(ROOT)/build/$(LEVEL)
THREADS := 8
RESULTS  = $(WORK)/results/asap7/svw/base
REPORTS  = $(WORK)/reports/asap7/svw/base
ECO      = $(WORK)/results/asap7/svw/eco

# The variant handed over: eco in release 1.0, ready for the checks of the
# release 1.1 ECO
FINAL_VARIANT ?= eco
FINAL          = $(WORK)/results/asap7/svw/$(FINAL_VARIANT)

# DFFHQx4 has no scan twin. The platform sets this list itself, so it must
# come from the command line. The platform's weak xp cells stay out, except
# the HB delay cells, which hold repair needs.
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
            N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(ROOT)/flow/stages.mk \
       DESIGN_CONFIG=$(ROOT)/flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# Own scripts run in the flow's environment
RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(or $(2),$(basename $(notdir $(1)))) RUN_SCRIPT=$(1)

.PHONY: synth synth-hier floorplan global-place cts global-route route final eco eco-ready eco-sync svw svw_strip \
        place-report layout-image ci-place check-place check-floorplan \
        check-floorplan-bad clean-flow compare-pins compare-pins-bad \
        handoff handoff-all

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage keeps its database, and a changed script restarts the flow at
# the stage that uses it.
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

cts:
	$(ORFS) cts

global-route:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Every stage of one outline, to 6_final.odb and 6_final.gds
svw:
	$(MAKE) --no-print-directory final LEVEL=svw
	$(MAKE) --no-print-directory eco LEVEL=svw

# The strip revision starts from the base outline's scan-inserted netlist
svw_strip:
	$(MAKE) --no-print-directory global-place LEVEL=svw
	$(MAKE) --no-print-directory final LEVEL=svw_strip
	$(MAKE) --no-print-directory eco LEVEL=svw_strip

# Route rounds after the first: $(1) variant folder, $(2) name, $(3) the
# variable that holds the round's command
define route_rounds
	@for round in 2 3 4; do \
	    test -f $(1)/eco_route.retry || break; \
	    if [ $$round = 4 ]; then all=1; else all=0; fi; \
	    echo "$(2): route round $$round"; \
	    SVW_ECO_ROUTE_ALL=$$all $($(3)) || test -f $(1)/eco_route.retry || exit 1; \
	done
endef

# Slew, setup and hold repair on the routed database, into the eco variant,
# whose database is the one handed over and signed off. A route round that
# stops at a pin without access point (DRT-1231) lists that pin's net, and
# the next round removes its wires as well; the last round removes every
# signal wire and keeps the guides. Four rounds at most.
ECO_ROUTE = $(call RUN,$(ROOT)/flow/lib/eco_route.tcl,eco_route_$$round) FLOW_VARIANT=eco

$(ECO)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ROOT)/flow/lib/eco.tcl $(ROOT)/flow/lib/eco_route.tcl
	mkdir -p $(ECO)
	rm -f $(ECO)/eco_route_nets.txt $(ECO)/eco_route.retry $@
	SVW_ECO_SOURCE=$(RESULTS) $(call RUN,$(ROOT)/flow/lib/eco.tcl) FLOW_VARIANT=eco \
	    || test -f $(ECO)/eco_route.retry
	$(call route_rounds,$(ECO),eco,ECO_ROUTE)
	test -f $@

$(ECO)/6_final.gds: $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

eco: $(ECO)/6_final.gds

# ----------------------------------------------------------------------------
# Release 1.1: reset term of q_ready, as a functional ECO
# ----------------------------------------------------------------------------
# The handed-over 1.0 database of the level gets the gate of the RTL change
# in eco/rtl.patch, into the ready variant, which is routed and filled the
# same way as the timing ECO, round for round.
READY       = $(WORK)/results/asap7/svw/ready
READY_ROUTE = $(call RUN,$(ROOT)/flow/lib/eco_route.tcl,eco_route_$$round) FLOW_VARIANT=ready

$(READY)/6_1_fill.odb: $(ECO)/6_final.odb $(ROOT)/flow/lib/eco_ready.tcl $(ROOT)/flow/lib/eco_route.tcl
	mkdir -p $(READY)
	rm -f $(READY)/eco_route_nets.txt $(READY)/eco_route.retry $@
	SVW_ECO_SOURCE=$(ECO) $(call RUN,$(ROOT)/flow/lib/eco_ready.tcl) FLOW_VARIANT=ready \
	    || test -f $(READY)/eco_route.retry
	$(call route_rounds,$(READY),eco-ready,READY_ROUTE)
	test -f $@

$(READY)/6_final.gds: $(READY)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=ready do-6_final.sdc do-6_report do-gds

eco-ready: $(READY)/6_final.gds

# ----------------------------------------------------------------------------
# Release 1.2: test-mode hold leg of the reset synchroniser
# ----------------------------------------------------------------------------
# The handed-over 1.1 database of the level gets a second, delayed leg into
# the first synchroniser stage for test mode, into the sync variant, routed
# and filled as in the earlier ECOs.
SYNC       = $(WORK)/results/asap7/svw/sync
SYNC_ROUTE = $(call RUN,$(ROOT)/flow/lib/eco_route.tcl,eco_route_$$round) FLOW_VARIANT=sync

$(SYNC)/6_1_fill.odb: $(READY)/6_final.odb $(ROOT)/flow/lib/eco_sync.tcl $(ROOT)/flow/lib/eco_route.tcl
	mkdir -p $(SYNC)
	rm -f $(SYNC)/eco_route_nets.txt $(SYNC)/eco_route.retry $@
	SVW_ECO_SOURCE=$(READY) $(call RUN,$(ROOT)/flow/lib/eco_sync.tcl) FLOW_VARIANT=sync \
	    || test -f $(SYNC)/eco_route.retry
	$(call route_rounds,$(SYNC),eco-sync,SYNC_ROUTE)
	test -f $@

$(SYNC)/6_final.gds: $(SYNC)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=sync do-6_final.sdc do-6_report do-gds

eco-sync: $(SYNC)/6_final.gds

# Cell counts by unit, from a synthesis that keeps the hierarchy
synth-hier:
	$(MAKE) --no-print-directory synth WORK=$(ROOT)/build/$(LEVEL)_hier \
	    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	@grep -B1 -A3 "Chip area for module" $(ROOT)/build/$(LEVEL)_hier/reports/asap7/svw/base/synth_stat.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
place-report: global-place
	$(call RUN,$(ROOT)/flow/lib/report_place.tcl)

STAGE ?= 3_3_place_gp

# Demand over capacity of each routing cell, from a trial global route
congestion-map:
	$(call RUN,$(ROOT)/flow/lib/congestion_map.tcl)
	convert $(WORK)/congestion.pgm -resize 480x480 -colors 16 $(WORK)/congestion.png

layout-image:
	SVW_STAGE=$(STAGE) $(call RUN,$(ROOT)/flow/lib/layout_image.tcl)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis, floorplan, scan swap and global placement, then the placed
# database against the constraints and the floorplan targets
ci-place: global-place
	$(MAKE) --no-print-directory check-place check-floorplan

check-place:
	SVW_CHECK_MODE=func  $(call RUN,$(ROOT)/flow/lib/check_place.tcl,check_place_func)
	SVW_CHECK_MODE=shift $(call RUN,$(ROOT)/flow/lib/check_place.tcl,check_place_shift)

check-floorplan:
	$(call RUN,$(ROOT)/scripts/check_floorplan.tcl)

# The check must fail a database broken on purpose
check-floorplan-bad:
	$(call RUN,$(ROOT)/tests/cases/floorplan_bad.tcl)
	@if SVW_CHECK_ODB=$(RESULTS)/floorplan_bad.odb $(call RUN,$(ROOT)/scripts/check_floorplan.tcl,check_floorplan_bad); \
	then echo "check-floorplan-bad: the broken floorplan passed"; exit 1; \
	else echo "check-floorplan-bad: the broken floorplan failed the check, as it must"; fi

clean-flow:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Pin comparison of the two outlines
# ----------------------------------------------------------------------------
PINS_BASE  ?= $(ROOT)/build/svw/results/asap7/svw/eco/6_final.odb
PINS_STRIP ?= $(ROOT)/build/svw_strip/results/asap7/svw/eco/6_final.odb
PINS_BAD    = $(ROOT)/build/flow2/pins_bad.odb
OPENROAD    = openroad -exit -no_init -no_splash

compare-pins:
	SVW_PINS_BASE=$(PINS_BASE) SVW_PINS_STRIP=$(PINS_STRIP) $(OPENROAD) scripts/compare_pins.tcl

# The comparison must fail a copy of the base with pins moved on purpose
compare-pins-bad:
	mkdir -p $(dir $(PINS_BAD))
	SVW_PINS_BASE=$(RESULTS)/3_3_place_gp.odb SVW_PINS_BAD=$(PINS_BAD) $(OPENROAD) tests/cases/pins_bad.tcl
	@if SVW_PINS_BASE=$(RESULTS)/3_3_place_gp.odb SVW_PINS_STRIP=$(PINS_BAD) $(OPENROAD) scripts/compare_pins.tcl; \
	then echo "compare-pins-bad: the moved pins passed"; exit 1; \
	else echo "compare-pins-bad: the moved pins failed the comparison, as they must"; fi

include scripts/handoff.mk
include eco/eco.mk
include eco/sync.mk

# ============================================================================
# Sign-off
# ============================================================================
# Own checks of the targets that the sign-off command does not judge
include scripts/targets.mk
include tests/scan/scan.mk
include tests/formal/formal.mk

SIGNOFF_CORES := 4

# Checks of every landing: bench and mutants of the release 1.1 design (the
# patched copy), the four-state run on it, placement of svw, early sign-off
# of both levels, and the floorplan check against a broken database. The
# frozen release 1.0 sources pass the lock check.
ci: ci-signoff four-state-ready four-state-ready-bad ci-place ci-early check-floorplan-bad

ci-signoff: $(PATCHED)/design.json
	signoff run signoff/svw_ready.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

ci-early: global-place
	signoff run signoff/svw.toml --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early_svw
	signoff run signoff/svw_strip.toml --early $(RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/ci_early_svw_strip

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------
# The grid is complete at the floorplan, so the feed points of the M9 straps
# are read there. The files are committed with this generator.
power-sources:
	SVW_SOURCES_ODB=$(RESULTS)/2_floorplan.odb SVW_SOURCES_TOML=$(ROOT)/signoff/$(LEVEL).sources.toml \
	    $(OPENROAD) -threads 1 scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Both release 1.0 levels to GDS, their stage databases against the release
# 1.0 hash record, the q_ready reset ECO of release 1.1 and the synchroniser
# hold ECO of release 1.2 on both, the sign-off command on each level of the
# latter, then the project's own scripts on its databases and the patched
# copy. The base outline is placed first, since the
# strip revision reads its scan-inserted netlist. A step written A|B runs its
# two halves side by side (a detailed route takes about 20 GB), each writing
# its log beside the summary. Every step runs even when an earlier one fails,
# and the summary lists each verdict. The run takes three to five and a half
# hours on 15 cores and stays out of CI.
SIGNOFF_SUMMARY = $(ROOT)/build/signoff/summary.txt
SIGNOFF_THREADS := 8

SIGNOFF_STEPS = "global-place LEVEL=svw" "svw|svw_strip" "release-hashes" "release-hashes-bad" \
                "release-hashes-grt-bad" "synth-ready" "eco-ready LEVEL=svw|eco-ready LEVEL=svw_strip" \
                "eco-sync LEVEL=svw|eco-sync LEVEL=svw_strip" \
                "signoff-level LEVEL=svw_sync|signoff-level LEVEL=svw_strip_sync" \
                "bench-ready-v10" "four-state-ready" "four-state-ready-bad" "formal-mutant" "formal-mutant-bad" \
                "scan-shift-sync LEVEL=svw" "scan-shift-sync LEVEL=svw_strip" "scan-shift-sync-bad" \
                "check-targets-sync LEVEL=svw" "check-targets-sync LEVEL=svw_strip" "check-targets-bad" \
                "compare-pins-sync" "compare-pins-bad" \
                "handoff-sync" "compare-pins-lef-sync" "compare-pins-lef-sync-bad"

# Release 1.0 alone: its levels, their sign-off and the own scripts on them.
# The [frozen] check of each ECO level starts from these databases.
SIGNOFF_STEPS_1_0 = "global-place LEVEL=svw" "svw|svw_strip" \
                    "signoff-level LEVEL=svw|signoff-level LEVEL=svw_strip" \
                    "four-state" "four-state-bad" "formal-mutant" "formal-mutant-bad" \
                    "scan-shift LEVEL=svw" "scan-shift LEVEL=svw_strip" "scan-shift-bad" \
                    "check-targets LEVEL=svw" "check-targets LEVEL=svw_strip" "check-targets-bad" \
                    "compare-pins" "compare-pins-bad" \
                    "handoff-all" "compare-pins-lef" "compare-pins-lef-bad"

# $(1) the steps. $$step is left unquoted, so that a step splits into its
# target and variables.
define signoff_steps
	mkdir -p $(dir $(SIGNOFF_SUMMARY))
	: > $(SIGNOFF_SUMMARY)
	@for item in $(1); do \
	    case "$$item" in \
	    *"|"*) \
	        pids=""; \
	        for step in "$${item%|*}" "$${item#*|}"; do \
	            log=$(dir $(SIGNOFF_SUMMARY))$$(echo "$$step" | tr ' =' '__').log; \
	            $(MAKE) --no-print-directory $$step > $$log 2>&1 & pids="$$pids $$!"; \
	        done; \
	        for step in "$${item%|*}" "$${item#*|}"; do \
	            set -- $$pids; pid=$$1; shift; pids="$$*"; \
	            if wait $$pid; then verdict=PASS; else verdict=FAIL; fi; \
	            printf '%-40s %s\n' "$$step" "$$verdict" | tee -a $(SIGNOFF_SUMMARY); \
	        done ;; \
	    *) \
	        if $(MAKE) --no-print-directory $$item; then verdict=PASS; else verdict=FAIL; fi; \
	        printf '%-40s %s\n' "$$item" "$$verdict" | tee -a $(SIGNOFF_SUMMARY) ;; \
	    esac; \
	done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q FAIL $(SIGNOFF_SUMMARY)
endef

signoff:
	$(call signoff_steps,$(SIGNOFF_STEPS))

signoff-1.0: SIGNOFF_SUMMARY = $(ROOT)/build/signoff/summary_1_0.txt
signoff-1.0:
	$(call signoff_steps,$(SIGNOFF_STEPS_1_0))

# The command's verdict is its last line; OPEN leaves only pending misses.
# The level step of make signoff runs the release bars (nothing may be open)
# and compares the run's main figures with the committed runs/signoff.csv,
# so that the record check is judged. A change that moves the figures renews
# that file with signoff-record, on the databases of its own run record.
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(LEVEL) --release \
	    | tee build/signoff/$(LEVEL).log
	tail -n 1 build/signoff/$(LEVEL).log | grep -q "SIGNOFF PASS"

signoff-record:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(LEVEL)_record --record \
	    | tee build/signoff/$(LEVEL)_record.log
	tail -n 1 build/signoff/$(LEVEL)_record.log | grep -q "SIGNOFF PASS"

.PHONY: all ci ci-signoff ci-early signoff signoff-1.0 signoff-level signoff-record power-sources
