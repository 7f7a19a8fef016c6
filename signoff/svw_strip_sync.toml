# ============================================================================
# svw_strip_sync.toml  Sign-off of the synchroniser hold ECO, strip revision
# ============================================================================

include = ["signoff/svw_strip.limits.toml", "signoff/svw_strip.sources.toml"]
design  = "build/patched/design.json"
patience = 3

[files]
synth = "build/patched_synth/results/asap7/svw/base/1_2_yosys.v"
odb   = "build/svw_strip/results/asap7/svw/sync/6_final.odb"
gds   = "build/svw_strip/results/asap7/svw/sync/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["m_fill_data[96]", "m_fill_data[97]", "m_fill_data[98]", "m_fill_data[99]",
          "m_fill_data[100]", "m_fill_data[101]", "m_fill_data[102]", "m_fill_data[103]",
          "m_fill_data[104]", "m_fill_data[105]", "m_fill_data[106]", "m_fill_data[107]",
          "m_fill_data[108]", "m_fill_data[109]", "m_fill_data[110]", "m_fill_data[111]",
          "m_fill_data[112]", "m_fill_data[113]", "m_fill_data[114]", "m_fill_data[115]",
          "m_fill_data[116]", "m_fill_data[117]", "m_fill_data[118]", "m_fill_data[119]",
          "m_fill_data[120]", "m_fill_data[121]", "m_fill_data[122]", "m_fill_data[123]",
          "m_fill_data[124]", "m_fill_data[125]", "m_fill_data[126]", "m_fill_data[127]"]
reason = "the fill fabric supplies bits 95 to 0 of the leaf word; the block writes the tag into bits 127 to 96 itself and ignores those bits of m_fill_data (interface specification, section 5.3)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "reset pin, asynchronous at the pin, two-flop synchroniser"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is the handed-over database of release 1.1.

[frozen]
start  = "build/svw_strip/results/asap7/svw/ready/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "hold ECO of release 1.2: an AO21 gives the first synchroniser stage a second leg from rst_n for test mode, through an AND2 with test_mode and a delay cell, so the netlist changes by those three cells and is not kept"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Set from the change: the ECO script adds one AO21, one AND2 and one delay
# cell in sites of fill cells, which [frozen] does not count as start cells,
# moves and resizes nothing, and routes the three new nets and again the
# rst_n data net, both test_mode select nets and the wires that crossed
# the new sites on M1 and M2: nine nets in the ECO run of the synchroniser
# hold ECO record, six of them besides the new ones. nets_rerouted counts
# every net whose wires changed, the new ones too.

[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 9
