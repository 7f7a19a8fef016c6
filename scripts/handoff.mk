# ============================================================================
# handoff.mk  Hand-off views and their pin comparison
# ============================================================================

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# Everything is read from $(FINAL), the database that is handed over. The
# platform's extraction rules hold one corner, so one SPEF serves every
# timing corner.
HANDOFF       = $(WORK)/handoff
HANDOFF_NAME ?= handoff
HANDOFF_BASE  = $(ROOT)/build/svw/$(HANDOFF_NAME)
HANDOFF_STRIP = $(ROOT)/build/svw_strip/$(HANDOFF_NAME)
HANDOFF_LOGS  = $(HANDOFF)/logs
HANDOFF_VIEWS = svw.gds svw.v svw.spef svw.lef svw_slow.lib svw_fast.lib svw_func.sdc svw_shift.sdc

HANDOFF_RUN = SVW_HANDOFF_FINAL=$(FINAL) SVW_HANDOFF_DIR=$(HANDOFF) \
              $(call RUN,$(ROOT)/flow/lib/$(1).tcl,$(2)) LOG_DIR=$(HANDOFF_LOGS)

handoff:
	mkdir -p $(HANDOFF_LOGS)
	cd $(HANDOFF) && rm -f $(HANDOFF_VIEWS)
	cp $(FINAL)/6_final.gds  $(HANDOFF)/svw.gds
	cp $(FINAL)/6_final.v    $(HANDOFF)/svw.v
	cp $(FINAL)/6_final.spef $(HANDOFF)/svw.spef
	SVW_HANDOFF_LEF=1 $(call HANDOFF_RUN,handoff,handoff_slow) CORNERS=slow
	$(call HANDOFF_RUN,handoff,handoff_fast) CORNERS=fast
	SVW_HANDOFF_MODE=func  $(call HANDOFF_RUN,handoff_sdc,handoff_func)  CORNERS="slow fast"
	SVW_HANDOFF_MODE=shift $(call HANDOFF_RUN,handoff_sdc,handoff_shift) CORNERS="slow fast"
	@cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF)

handoff-all:
	$(MAKE) --no-print-directory handoff LEVEL=svw       HANDOFF=$(HANDOFF_BASE)
	$(MAKE) --no-print-directory handoff LEVEL=svw_strip HANDOFF=$(HANDOFF_STRIP)

# ----------------------------------------------------------------------------
# Pin comparison of the LEFs
# ----------------------------------------------------------------------------
# Each hand-off LEF is read into a scratch database of pins, beside a link to
# the database that it was written from. The comparison then holds the two
# LEFs to each other as it holds the two databases, and each LEF to its own
# database, which must match it exactly.
PINS_LEF = $(ROOT)/build/pins_lef
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

lef-pins:
	mkdir -p $(PINS_LEF)
	SVW_TECH_LEF=$(TECH_LEF) SVW_PINS_LEF=$(HANDOFF)/svw.lef SVW_PINS_ODB=$(PINS_LEF)/$(LEVEL)_lef.odb \
	    $(OPENROAD) -threads 1 $(ROOT)/scripts/lef_pins.tcl
	ln -sfn $(FINAL)/6_final.odb $(PINS_LEF)/$(LEVEL)_final.odb

PINS_PAIRS = svw_final:svw_strip_final svw_lef:svw_strip_lef svw_final:svw_lef svw_strip_final:svw_strip_lef

compare-pins-lef:
	$(MAKE) --no-print-directory lef-pins LEVEL=svw       HANDOFF=$(HANDOFF_BASE)
	$(MAKE) --no-print-directory lef-pins LEVEL=svw_strip HANDOFF=$(HANDOFF_STRIP)
	@failed=0; \
	for pair in $(PINS_PAIRS); do \
	    base=$${pair%:*}; other=$${pair#*:}; \
	    echo "compare-pins-lef: $$base against $$other"; \
	    SVW_PINS_BASE=$(PINS_LEF)/$$base.odb SVW_PINS_STRIP=$(PINS_LEF)/$$other.odb \
	        $(OPENROAD) -threads 1 $(ROOT)/scripts/compare_pins.tcl || failed=1; \
	done; \
	exit $$failed

# The comparison must fail a copy of the base LEF's pins with pins moved
compare-pins-lef-bad:
	$(MAKE) --no-print-directory lef-pins LEVEL=svw HANDOFF=$(HANDOFF_BASE)
	SVW_PINS_BASE=$(PINS_LEF)/svw_lef.odb SVW_PINS_BAD=$(PINS_LEF)/svw_lef_bad.odb \
	    $(OPENROAD) -threads 1 $(ROOT)/tests/cases/pins_bad.tcl
	@if SVW_PINS_BASE=$(PINS_LEF)/svw_lef.odb SVW_PINS_STRIP=$(PINS_LEF)/svw_lef_bad.odb \
	    $(OPENROAD) -threads 1 $(ROOT)/scripts/compare_pins.tcl; \
	then echo "compare-pins-lef-bad: the moved pins passed"; exit 1; \
	else echo "compare-pins-lef-bad: the moved pins failed the comparison, as they must"; fi

.PHONY: handoff handoff-all lef-pins compare-pins-lef compare-pins-lef-bad
