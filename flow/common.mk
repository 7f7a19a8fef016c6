# ============================================================================
# common.mk  ORFS settings shared by both outlines
# ============================================================================

export SVW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SVW_LIB  := $(SVW_ROOT)/flow/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = svw
export DESIGN_NICKNAME = svw
export PLATFORM        = asap7

# Sources come from design.json. Behavioural macro models stay out, because
# synthesis takes the macros from their Liberty views.
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(shell python3 -c "import json; d = json.load(open('$(SVW_ROOT)/design.json')); print(' '.join('$(SVW_ROOT)/' + f for f in d['files'] if not f.startswith('macros/')))" 2>/dev/null)
  export VERILOG_INCLUDE_DIRS := $(shell python3 -c "import json; d = json.load(open('$(SVW_ROOT)/design.json')); print(' '.join('$(SVW_ROOT)/' + f for f in (d.get('inc') or [])))" 2>/dev/null)
endif

export SDC_FILE = $(SVW_ROOT)/constraints/func.sdc

# Shift paths get hold repair only while scan_en is free, so the flow reads
# the functional SDC without its scan_en case analysis
export SVW_SCAN_EN_FREE = 1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SVW_MACROS = fakeram7_128x64 fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(SVW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SVW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# fakeregfile_128x64 has no layout
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_HDL_FRONTEND = slang

# The ready decode stays a module, so that synthesis can't share it with the
# arbiter and lengthen the q_ready output path. The slang front end names a
# module after its instance path.
export SYNTH_KEEP_MODULES = svw_ready$$svw.u_query.u_ready

# Plain gates instead of the FAx1/HAxp5 adder cells, and one ABC pass
# mapping for delay. The stock adder map misses the clock at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flops of unpacked arrays keep the RTL's element names, because sign-off
# pairs the registers of the netlist and the RTL by name
export SYNTH_CANONICALIZE_TCL = $(SVW_LIB)/synth_names.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
SVW_MARGIN = 1.08

export DIE_AREA  = 0 0 $(SVW_DIE_WIDTH) $(SVW_DIE_HEIGHT)
export CORE_AREA = $(SVW_MARGIN) $(SVW_MARGIN) \
                   $(shell python3 -c "print(round($(SVW_DIE_WIDTH) - $(SVW_MARGIN), 3))") \
                   $(shell python3 -c "print(round($(SVW_DIE_HEIGHT) - $(SVW_MARGIN), 3))")

export POST_FLOORPLAN_TCL   = $(SVW_LIB)/scan_swap.tcl
export IO_CONSTRAINTS       = $(SVW_LIB)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(SVW_LIB)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(SVW_LIB)/taps.tcl
export PDN_TCL              = $(SVW_LIB)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(SVW_LIB)/place.tcl
export SVW_CHANNEL_MOUTH      = 0
export POST_GLOBAL_PLACE_TCL  = $(SVW_LIB)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# ORFS unsets SDC_FILE after synthesis, so the hooks read the SDC by this name
export SVW_SDC = $(SVW_ROOT)/constraints/func.sdc

export PRE_CTS_TCL            = $(SVW_LIB)/cts_pre.tcl
export POST_CTS_TCL           = $(SVW_LIB)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters of at most 12 flops within 16 um. The builder's clusters by
# buffer load alone spread 13 flops over 24 x 49 um and gave 80 ps of clock
# slew at TT.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 16

# The flow's default arguments with these settings, and no non-default rule.
# The builder gave every gate's subtree a rule of double spacing (116 rules
# on 237 nets), which the detailed router held against the rails: 717 of its
# 732 stuck markers in the second run's ECO, and a first pass of 43 minutes
# against 18 without the rule (second run sign-off record, section 3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {$(CTS_BUF_LIST)} \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -apply_ndr none

# Own clock buffer of each SRAM, and how far ahead of the flops' mean
# arrival it clocks the macro (ps)
export SVW_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SVW_MACRO_CLOCK_LEAD   = 40

# Largest offset of a clock gate's flops from the flops' mean arrival (ps)
export SVW_GATE_TOLERANCE = 10
export SVW_GATE_REACH     = 30

# Largest offset of a port register from the port registers' mean arrival
# (ps), against sign-off's 5% of the period (44.4 ps); how far (um) and onto
# nets of how many sinks such a register may move; the feed buffer of a gate
# or clock net whose port registers are off, and how far (um) from its
# source it may lie
export SVW_PORT_TOLERANCE = 20
export SVW_PORT_REACH     = 30
export SVW_PORT_FANOUT    = 16
export SVW_PORT_FEED_BUFFER = BUFx12_ASAP7_75t_L
export SVW_PORT_FEED_REACH  = 120

# Clock leaves spanning more than this half perimeter (um) are split, each
# half on a buffer of this type
export SVW_LEAF_SPAN   = 40
export SVW_LEAF_BUFFER = BUFx8_ASAP7_75t_L

# Longest wire from a leaf's driver to its flops' centre (um)
export SVW_LEAF_REACH = 40

# Margins in ps over the flow's estimates. The first full run lost up to
# 11 ps of hold from global route to the routed database, and sign-off's
# extraction read 2.5 ps below the flow's figure.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# Hold margin of the ECO on the routed, extracted database (ps)
export SVW_ECO_HOLD_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(SVW_LIB)/grt_pre.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(SVW_LIB)/final_pre.tcl
