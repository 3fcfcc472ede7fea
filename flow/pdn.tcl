# ----------------------------------------------------------------------
# pdn.tcl  Power grid of the amo block, rails to the M9 mesh
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

proc add_straps {grid layer values args} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset {*}$args
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap(M5)
add_straps core M6 $strap(M6)
add_straps core M7 $strap(M7)
add_straps core M9 $strap(M9)

# M8 runs along the rows, wider over the macro rows, which draw most current
set core_box   [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core_box yMin]]
set core_north [ord::dbu_to_microns [$core_box yMax]]
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        dict set macro_rows [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
}
set band_south $core_south
foreach row_south [lsort -real [dict keys $macro_rows]] {
    set row_north [dict get $macro_rows $row_south]
    lappend m8_bands $band_south $row_south $strap(M8) $row_south $row_north $macro_row_strap(M8)
    set band_south $row_north
}
lappend m8_bands $band_south $core_north $strap(M8)

foreach {south north values} $m8_bands {
    lassign $values width spacing pitch
    set pair  [expr {2 * $width + $spacing}]
    set count [expr {int(($north - $south - $pair - $spacing) / $pitch) + 1}]
    set first [expr {$south + ($north - $south - ($count - 1) * $pitch - $pair + $width) / 2}]
    add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$first - $core_south}] -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6-M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8-M9)

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# M5 straps over each macro cross its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo $macro_grid_halo
add_straps macros M5 $macro_strap(M5)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
