# ============================================================================
# sync.mk  Own checks of the synchroniser hold ECO
# ============================================================================

# The release 1.2 ECO changes no source, so its levels share the patched
# copy and its resynthesis with release 1.1, and only the checks that read a
# layout move to the sync variant.
SYNC_OF = $(ROOT)/build/$(1)/results/asap7/svw/sync

.PHONY: scan-shift-sync scan-shift-sync-bad check-targets-sync compare-pins-sync handoff-sync \
        compare-pins-lef-sync compare-pins-lef-sync-bad

scan-shift-sync:
	$(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_DIR=build/scan_sync \
	    SCAN_NETLIST=build/$(LEVEL)/results/asap7/svw/sync/6_final.v

scan-shift-sync-bad:
	$(MAKE) --no-print-directory scan-shift-bad LEVEL=svw SCAN_DIR=build/scan_sync \
	    SCAN_NETLIST=build/svw/results/asap7/svw/sync/6_final.v

check-targets-sync:
	$(MAKE) --no-print-directory check-targets LEVEL=$(LEVEL) FINAL_VARIANT=sync

compare-pins-sync:
	$(MAKE) --no-print-directory compare-pins \
	    PINS_BASE=$(call SYNC_OF,svw)/6_final.odb PINS_STRIP=$(call SYNC_OF,svw_strip)/6_final.odb

handoff-sync:
	$(MAKE) --no-print-directory handoff-all FINAL_VARIANT=sync HANDOFF_NAME=handoff_sync

compare-pins-lef-sync:
	$(MAKE) --no-print-directory compare-pins-lef FINAL_VARIANT=sync HANDOFF_NAME=handoff_sync \
	    PINS_LEF=$(ROOT)/build/pins_lef_sync

compare-pins-lef-sync-bad:
	$(MAKE) --no-print-directory compare-pins-lef-bad HANDOFF_NAME=handoff_sync PINS_LEF=$(ROOT)/build/pins_lef_sync
