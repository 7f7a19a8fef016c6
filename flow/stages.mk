# ============================================================================
# stages.mk  Own scripts as prerequisites of the ORFS stages
# ============================================================================

# Read after the ORFS Makefile, so that a changed script restarts the flow
# from the stage that uses it.

# ORFS reads the SDC through its copy in the results, made at synthesis.
# Refresh that copy instead, so a constraint change restarts at 1_synth.
$(RESULTS_DIR)/1_synth.odb: $(OBJECTS_DIR)/svw_sdc.stamp

$(OBJECTS_DIR)/svw_sdc.stamp: $(SDC_FILE)
	mkdir -p $(RESULTS_DIR) $(OBJECTS_DIR)
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	touch $@

$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(SVW_LIB)/setup.tcl \
                                  $(SVW_LIB)/scan_swap.tcl $(SVW_LIB)/pins.tcl

$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(SVW_LIB)/macros.tcl

$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(SVW_LIB)/taps.tcl

$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(SVW_LIB)/pdn.tcl

$(RESULTS_DIR)/3_3_place_gp.odb: $(SVW_LIB)/place.tcl $(SVW_LIB)/scan_stitch.tcl \
                                  $(SVW_LIB)/scan_enable.tcl $(SVW_LIB)/supply_connect.tcl

$(RESULTS_DIR)/4_1_cts.odb: $(SVW_LIB)/cts_pre.tcl $(SVW_LIB)/cts_post.tcl $(SVW_LIB)/clock_ports.tcl \
                             $(SVW_SDC)

$(RESULTS_DIR)/5_1_grt.odb: $(SVW_LIB)/grt_pre.tcl

$(LOG_DIR)/6_report.log: $(SVW_LIB)/final_pre.tcl

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SVW_LIB)/synth_names.tcl

# A frozen netlist skips synthesis, which then writes no checkpoint. Give
# the checkpoint the netlist's time, so that the next make starts at the
# first stage that is really out of date. The clock period file, made from
# the SDC just before, takes the same time: left newer, it made every later
# make of the strip revision start again from synthesis.
ifneq ($(SYNTH_NETLIST_FILES),)
$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_NETLIST_FILES)
	mkdir -p $(RESULTS_DIR)
	touch -r $< $(SDC_FILE_CLOCK_PERIOD)
	touch -r $< $@
endif
