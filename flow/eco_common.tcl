# ----------------------------------------------------------------------
# eco_common.tcl  Fill and cell records shared by the ECO stages
# ----------------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# Fill cells with their kinds and places
proc fill_record {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# Puts back every recorded fill cell that no other cell now covers, under its own
# name and kind, so that fill changes only where the ECO placed or widened cells.
# The router's filler step then closes the gaps that are left.
proc restore_fill {fill} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach entry $fill {
        lassign $entry name master x y orient
        set cell [$db findMaster $master]
        set right [expr {$x + [$cell getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            continue
        }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement $::fill_cells
    puts "[llength $fill] fill cells recorded, $restored put back"
}
