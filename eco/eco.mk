# ============================================================================
# eco.mk  Release 1.1 q_ready reset ECO: patched copy and checks
# ============================================================================

# rtl/ and tb/ stay as release 1.0 froze them. The patches below are applied
# to a copy, which the testbench, the four-state run, the resynthesis for
# equivalence and the ECO levels' sign-off read.
PATCHED         := build/patched
PATCHED_SYNTH    = $(ROOT)/build/patched_synth
PATCHES         := eco/rtl.patch eco/tb.patch eco/design.patch
PATCHED_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.mk) design.json $(PATCHES)

.PHONY: patched bench-ready bench-ready-v10 four-state-ready four-state-ready-bad synth-ready \
        eco-ready-all scan-shift-ready scan-shift-ready-bad check-targets-ready \
        compare-pins-ready handoff-ready compare-pins-lef-ready

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Paths of the design description move into the copy. A patch that no longer
# applies cleanly stops the target.
$(PATCHED)/design.json: $(PATCHED_SOURCES)
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp -r rtl tb design.json $(PATCHED)/
	for patch in $(PATCHES); do \
	    patch -d $(PATCHED) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    path = "$(PATCHED)/design.json"; design = json.load(open(path)); \
	    move = lambda f: "$(PATCHED)/" + f if f.startswith(("rtl/", "tb/")) else f; \
	    design["files"] = [move(f) for f in design["files"]]; \
	    design["bench"]["files"] = [move(f) for f in design["bench"]["files"]]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")'

patched: $(PATCHED)/design.json

# ----------------------------------------------------------------------------
# Testbench and four-state run on the copy
# ----------------------------------------------------------------------------
bench-ready: $(PATCHED)/design.json
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(PATCHED)/design.json BENCH_DIR=build/tb_ready

# The new reset runs on the release 1.0 RTL: the test patch alone, which must
# fail there
PATCHED_V10 := build/patched_v10

$(PATCHED_V10)/design.json: $(PATCHED_SOURCES)
	rm -rf $(PATCHED_V10)
	mkdir -p $(PATCHED_V10)
	cp -r rtl tb design.json $(PATCHED_V10)/
	for patch in eco/tb.patch eco/design.patch; do \
	    patch -d $(PATCHED_V10) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 -c 'import json; \
	    path = "$(PATCHED_V10)/design.json"; design = json.load(open(path)); \
	    move = lambda f: "$(PATCHED_V10)/" + f if f.startswith(("rtl/", "tb/")) else f; \
	    design["files"] = [move(f) for f in design["files"]]; \
	    design["bench"]["files"] = [move(f) for f in design["bench"]["files"]]; \
	    design["bench"]["plusargs"] = [p for p in design["bench"]["plusargs"] if "reset_ready" in p]; \
	    json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")'

# Each run must end in BENCH FAIL on the q_ready check, not on a crash
bench-ready-v10: $(PATCHED_V10)/design.json
	rm -f build/tb_v10/run.*.log
	@if $(MAKE) --no-print-directory bench DESIGN_JSON=$(PATCHED_V10)/design.json BENCH_DIR=build/tb_v10; \
	then echo "bench-ready-v10: the reset runs passed on the release 1.0 RTL"; exit 1; fi
	@status=0; \
	for log in build/tb_v10/run.*.log; do \
	    grep -h "^ERROR q_ready\|^BENCH FAIL" $$log; \
	    grep -q "^ERROR q_ready" $$log && grep -q "^BENCH FAIL" $$log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-ready-v10: the reset runs failed on the release 1.0 RTL, as they must"; \
	else echo "bench-ready-v10: a reset run did not fail on the q_ready check"; exit 1; fi

four-state-ready: $(PATCHED)/design.json
	$(MAKE) --no-print-directory four-state DESIGN_JSON=$(PATCHED)/design.json FOUR_STATE_DIR=build/four_state_ready

four-state-ready-bad: $(PATCHED)/design.json
	$(MAKE) --no-print-directory four-state-bad DESIGN_JSON=$(PATCHED)/design.json FOUR_STATE_DIR=build/four_state_ready

# ----------------------------------------------------------------------------
# Resynthesis of the copy
# ----------------------------------------------------------------------------
# The ECO levels' equivalence reads this netlist. Only the sources differ
# from the release synthesis.
PATCHED_RTL = $(shell python3 -c 'import json; print(" ".join("$(ROOT)/" + f for f in json.load(open("$(PATCHED)/design.json"))["files"] if not f.startswith("macros/")))' 2>/dev/null)

synth-ready: $(PATCHED)/design.json
	$(MAKE) --no-print-directory synth LEVEL=svw WORK=$(PATCHED_SYNTH) VERILOG_FILES="$(PATCHED_RTL)"

# ----------------------------------------------------------------------------
# ECO of both levels
# ----------------------------------------------------------------------------
eco-ready-all:
	$(MAKE) --no-print-directory eco-ready LEVEL=svw
	$(MAKE) --no-print-directory eco-ready LEVEL=svw_strip

# ----------------------------------------------------------------------------
# Own checks on the ECO databases
# ----------------------------------------------------------------------------
READY_OF = $(ROOT)/build/$(1)/results/asap7/svw/ready

scan-shift-ready:
	$(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_DIR=build/scan_ready \
	    SCAN_NETLIST=build/$(LEVEL)/results/asap7/svw/ready/6_final.v

scan-shift-ready-bad:
	$(MAKE) --no-print-directory scan-shift-bad LEVEL=svw SCAN_DIR=build/scan_ready \
	    SCAN_NETLIST=build/svw/results/asap7/svw/ready/6_final.v

check-targets-ready:
	$(MAKE) --no-print-directory check-targets LEVEL=$(LEVEL) FINAL_VARIANT=ready

compare-pins-ready:
	$(MAKE) --no-print-directory compare-pins \
	    PINS_BASE=$(call READY_OF,svw)/6_final.odb PINS_STRIP=$(call READY_OF,svw_strip)/6_final.odb

handoff-ready:
	$(MAKE) --no-print-directory handoff-all FINAL_VARIANT=ready HANDOFF_NAME=handoff_ready

compare-pins-lef-ready:
	$(MAKE) --no-print-directory compare-pins-lef FINAL_VARIANT=ready HANDOFF_NAME=handoff_ready \
	    PINS_LEF=$(ROOT)/build/pins_lef_ready

# ----------------------------------------------------------------------------
# Release 1.0 databases against their record
# ----------------------------------------------------------------------------
# The ECO starts from the databases that release 1.0 signed off, so each
# stage database that make rebuilt must have the hash that the release run
# recorded. The global route database is recorded in both forms that two
# builds of the release commit wrote (release 1.0 record, section 2), and by
# its content, since a third build wrote a third form whose DEF and route
# guides were the same (release 1.1 record, section 2).
RELEASE_RECORD := runs/release_1_0.sha1

release-hashes:
	python3 scripts/release_hashes.py check $(RELEASE_RECORD) build svw svw_strip

# A record with one hash changed must fail the comparison
release-hashes-bad:
	mkdir -p build/release_hashes
	awk '$$1 == "svw/results/asap7/svw/eco/6_final.odb" { $$2 = "0000000000000000000000000000000000000000" } { print }' \
	    $(RELEASE_RECORD) > build/release_hashes/bad.sha1
	@if cmp -s $(RELEASE_RECORD) build/release_hashes/bad.sha1; then echo "release-hashes-bad: the edit did not apply"; exit 1; fi
	@if python3 scripts/release_hashes.py check build/release_hashes/bad.sha1 build svw; \
	then echo "release-hashes-bad: the changed record passed"; exit 1; \
	else echo "release-hashes-bad: the changed record failed the comparison, as it must"; fi

# A global route database with one route guide moved must fail the
# comparison: its bytes match no recorded form, and its content differs
GRT_BAD_PATH := svw/results/asap7/svw/base/5_1_grt.odb

release-hashes-grt-bad:
	rm -rf build/release_hashes/grt_bad
	SVW_GRT_DB=build/$(GRT_BAD_PATH) SVW_GRT_BAD=build/release_hashes/grt_bad/$(GRT_BAD_PATH) \
	    $(OPENROAD) -threads 1 tests/cases/grt_bad.tcl
	@if python3 scripts/release_hashes.py check-file $(RELEASE_RECORD) build/release_hashes/grt_bad $(GRT_BAD_PATH); \
	then echo "release-hashes-grt-bad: the moved route guide passed"; exit 1; \
	else echo "release-hashes-grt-bad: the moved route guide failed the comparison, as it must"; fi

.PHONY: release-hashes release-hashes-bad release-hashes-grt-bad

# The broken twin reads the ECO's own LEF, since make signoff no longer
# writes the release 1.0 hand-off views
compare-pins-lef-ready-bad:
	$(MAKE) --no-print-directory compare-pins-lef-bad HANDOFF_NAME=handoff_ready PINS_LEF=$(ROOT)/build/pins_lef_ready

.PHONY: compare-pins-lef-ready-bad
