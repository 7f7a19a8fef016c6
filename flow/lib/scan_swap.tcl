# ============================================================================
# scan_swap.tcl  Replace every DFFHQN with its SDFH scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The masters differ in pin count, so each flop is rebuilt under its own
# name. SE and SI stay open until the chains are stitched after global
# placement: a scan enable with one load a flop made each timing-driven
# placement pass four times slower.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 931 "No SDFHx${drive} in the $vt library"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Nothing left behind
# ----------------------------------------------------------------------------
# Latches and flops of the kit other than SDFH and the clock gates
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    utl::error FLW 932 "$plain registers have no scan twin"
}
utl::info FLW 933 "Scan swap: $swapped flops now SDFH"
