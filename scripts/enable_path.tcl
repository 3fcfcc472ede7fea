# ----------------------------------------------------------------------
# enable_path.tcl  Tag macro to data macro enable, with and without parity
# ----------------------------------------------------------------------
# Run from the project root by the router's shell, with PATH_STAGE naming a
# stage folder under the layout build folder. Stages from the clock tree on
# are timed with propagated clocks.

source flow/settings.tcl
source flow/common.tcl

set stage $::env(PATH_STAGE)
set report_file $build_dir/$stage/enable_path.rpt

read_libraries
read_db $build_dir/$stage/$design.odb
if {$stage ni {floorplan pdn scan gplace stitch place}} {
    set ::clock_tree_built 1
}
read_timing
if {[file exists $build_dir/$stage/$design.spef]} {
    read_spef $build_dir/$stage/$design.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

set tag_macros [get_cells {u_tag_way*.u_ram}]
set ce_pins    [get_pins {g_word*.u_data_way*.u_ram/ce_in u_check_way*.u_ram/ce_in}]
set gate_pins  [get_pins {g_word*.u_gate_data_way*.u_icg/ENA u_gate_check_way*.u_icg/ENA}]

# ----------------------------------------------------------------------
# Cones of the tag fields
# ----------------------------------------------------------------------
# Bit 39 of a tag entry is its parity bit and feeds only the parity tree,
# so its fanout is the end of that tree and all that it reaches. The
# compare is the logic that both the stored fields and the slot's line and
# operator reach, outside that cone.
proc pin_set {pins} {
    set names [dict create]
    foreach pin $pins {
        dict set names [get_full_name $pin] 1
    }
    return $names
}

set parity_bits {}
set field_bits {}
foreach macro $tag_macros {
    set name [get_full_name $macro]
    lappend parity_bits [get_pins $name/rd_out\[39\]]
    for {set bit 0} {$bit < 39} {incr bit} {
        lappend field_bits [get_pins $name/rd_out\[$bit\]]
    }
}
set parity_cone [pin_set [get_fanout -from $parity_bits -flat]]

# The compare is where the stored fields meet the slot's line and operator
set slot_bits {}
foreach cell [get_cells {u_race.a_line* u_race.a_op*}] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend slot_bits $pin
        }
    }
}
set slot_cone [pin_set [get_fanout -from $slot_bits -flat]]
set field_cone {}
foreach pin [get_fanout -from $field_bits -flat] {
    if {[dict exists $slot_cone [get_full_name $pin]]} {
        lappend field_cone $pin
    }
}

# Compare outputs: drivers outside the parity cone that feed a cell whose
# output lies inside it, where the compare meets the parity
set compare_outputs {}
foreach pin $field_cone {
    set name [get_full_name $pin]
    if {[dict exists $parity_cone $name] || [get_property $pin direction] ne "output"} {
        continue
    }
    set merges 0
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell eq "" || [get_property $load direction] ne "input"} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell] {
                if {[get_property $output direction] eq "output" && [dict exists $parity_cone [get_full_name $output]]} {
                    set merges 1
                }
            }
        }
    }
    if {$merges} {
        lappend compare_outputs $pin
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc worst_path {args} {
    return [lindex [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

proc point_arrival {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    return ""
}

set channel [open $report_file w]
puts $channel "Tag macro to data and check macro enables, stage $stage, slow corner, setup"
puts $channel "[llength $compare_outputs] compare outputs enter the parity cone"
puts $channel ""

foreach {label ends} [list "ce_in" $ce_pins "gate enable" $gate_pins] {
    set path [worst_path -from $tag_macros -to $ends]
    if {$path eq ""} {
        puts $channel "$label: no path"
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $channel [format "%-12s worst %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] $endpoint]
    puts $channel [format "%-12s required %5.1f ps  arrival %6.1f ps" "" [get_property $path required] \
        [get_property $path arrival]]

    # The same endpoint reached through the compare alone
    set through [worst_path -from $tag_macros -through $compare_outputs -to [get_pins $endpoint]]
    if {$through ne ""} {
        set compare_pin ""
        set compare_arrival ""
        foreach point [get_property $through points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {[lsearch -exact [lmap pin $compare_outputs {get_full_name $pin}] $pin_name] >= 0} {
                set compare_pin $pin_name
                set compare_arrival [get_property $point arrival]
            }
        }
        puts $channel [format "%-12s compare alone %8.1f ps slack, compare settles at %6.1f ps (%s)" "" \
            [get_property $through slack] $compare_arrival $compare_pin]
    }

    # Points of the worst path, with the cell of each output
    puts $channel ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        set cone [expr {[dict exists $parity_cone $pin_name] ? "parity" : ""}]
        puts $channel [format "    %8.1f  %-28s %-6s %s" [get_property $point arrival] $master $cone $pin_name]
    }
    puts $channel ""
}
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
