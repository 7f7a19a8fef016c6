# ============================================================================
# setup.tcl  Floorplan figures and object queries for svw
# ============================================================================

namespace eval svw {

    # ------------------------------------------------------------------------
    # Floorplan figures (um)
    # ------------------------------------------------------------------------
    variable halo           2.0
    variable top_gap        4.0
    variable group_gap      4.0
    variable stack_gap      2.0
    variable l1_channel     10.0
    variable leaf_channel   12.0
    variable touch_channel  12.0
    variable pin_height_cap 0.85
    variable result_band    80.0
    variable memory_band    110.0

    # Macro role by master
    variable roles {
        fakeram7_128x64    l1
        fakeram_256x128    leaf
        fakeregfile_128x64 touch
    }

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    proc dbu {microns} {
        return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    }

    proc um {dbu} {
        return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }

    # Round up to a multiple of grid, counted from origin
    proc snap_up {value grid {origin 0.0}} {
        set steps [expr {ceil(($value - $origin) / $grid - 1e-6)}]
        return [expr {$origin + $steps * $grid}]
    }

    proc snap_down {value grid {origin 0.0}} {
        set steps [expr {floor(($value - $origin) / $grid + 1e-6)}]
        return [expr {$origin + $steps * $grid}]
    }

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    proc role_of {inst} {
        variable roles
        set master [[$inst getMaster] getName]
        if {[dict exists $roles $master]} {
            return [dict get $roles $master]
        }
        return ""
    }

    # Bank index from the first digit after "bank" in the instance name
    proc bank_of {inst} {
        if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
            utl::error FLW 901 "No bank index in macro name [$inst getName]"
        }
        return $bank
    }

    # The four macros of one role, ordered by bank
    proc banks {role} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[role_of $inst] eq $role} {
                lappend found [list [bank_of $inst] $inst]
            }
        }
        if {[llength $found] != 4} {
            utl::error FLW 902 "Expected 4 $role macros, found [llength $found]"
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 $found] {
            lappend ordered [lindex $entry 1]
        }
        return $ordered
    }

    proc master_size {role} {
        variable roles
        foreach {name kind} $roles {
            if {$kind eq $role} {
                set master [[ord::get_db] findMaster $name]
                return [list [um [$master getWidth]] [um [$master getHeight]]]
            }
        }
    }

    # ------------------------------------------------------------------------
    # Macro row
    # ------------------------------------------------------------------------
    # Width and height of each group, west to east
    proc groups {} {
        variable l1_channel
        variable leaf_channel
        variable touch_channel
        variable stack_gap
        lassign [master_size l1] l1_width l1_height
        lassign [master_size leaf] leaf_width leaf_height
        lassign [master_size touch] touch_width touch_height
        return [list \
            l1     [expr {2 * $l1_width + $l1_channel}]       [expr {2 * $l1_height + $stack_gap}] \
            leaf_a [expr {2 * $leaf_width + $leaf_channel}]   $leaf_height \
            leaf_b [expr {2 * $leaf_width + $leaf_channel}]   $leaf_height \
            touch  [expr {2 * $touch_width + $touch_channel}] [expr {2 * $touch_height + $stack_gap}]]
    }

    proc row_width {} {
        variable group_gap
        set width [expr {-$group_gap}]
        foreach {name group_width group_height} [groups] {
            set width [expr {$width + $group_width + $group_gap}]
        }
        return $width
    }

    # Lowest macro edge of the level-1 group for a die of the given height
    proc l1_bottom {die_height} {
        variable top_gap
        set group_height [lindex [groups] 2]
        return [expr {$die_height - $top_gap - $group_height}]
    }
}
