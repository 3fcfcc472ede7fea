# ----------------------------------------------------------------------
# path_classes.tcl  Setup endpoints by unit and worst path of each kind
# ----------------------------------------------------------------------
# Run from the project root by the router's shell, with PATH_STAGE naming a
# stage folder under the layout build folder. The placed stages time with
# ideal clocks, the later ones with the tree and the stage's parasitics.

source flow/settings.tcl
source flow/common.tcl

set stage $::env(PATH_STAGE)
set report_file $build_dir/$stage/path_classes.rpt
set slack_limit 100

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
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Endpoint kinds and units
# ----------------------------------------------------------------------

proc endpoint_kind {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
        return port
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    return register
}

proc unit_of {name} {
    if {[regexp {^(g_word\[\d+\]\.u_column_north)} $name -> unit]} {
        return g_word.u_column_north
    }
    if {[regexp {^(g_word\[\d+\]\.u_[a-z_]+)} $name -> unit]} {
        regsub {\[\d+\]} $unit {} unit
        return $unit
    }
    if {[regexp {^(u_[a-z_]+?)(_way\d)?[./]} $name -> unit]} {
        return $unit
    }
    return top
}

# ----------------------------------------------------------------------
# Endpoints under the limit
# ----------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
set bins {-1e9 -50 0 50 100}
array set count {}
set units {}
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path slack]
    set unit [unit_of $name]
    set kind [endpoint_kind $endpoint]
    set bin 0
    foreach edge [lrange $bins 1 end] {
        if {$slack >= $edge} {
            incr bin
        }
    }
    incr count($unit,$kind,$bin)
    if {$unit ni $units} {
        lappend units $unit
    }
}

set channel [open $report_file w]
puts $channel "Setup endpoints with slack under $slack_limit ps at the slow corner, stage $stage"
puts $channel ""
puts $channel [format "%-26s %-11s %8s %8s %8s %8s" unit endpoint "< -50" "-50..0" "0..50" "50..100"]
foreach unit [lsort $units] {
    foreach kind {register clock_gate macro port} {
        set row {}
        set any 0
        foreach bin {0 1 2 3} {
            set value [expr {[info exists count($unit,$kind,$bin)] ? $count($unit,$kind,$bin) : 0}]
            lappend row $value
            incr any $value
        }
        if {$any > 0} {
            puts $channel [format "%-26s %-11s %8d %8d %8d %8d" $unit $kind {*}$row]
        }
    }
}

# ----------------------------------------------------------------------
# Worst path of each kind
# ----------------------------------------------------------------------

set data_macros  [get_cells {g_word*.u_data_way*.u_ram}]
set check_macros [get_cells {u_check_way*.u_ram}]
set tag_macros   [get_cells {u_tag_way*.u_ram}]
set gate_enables [get_pins -hierarchical */ENA]
set flop_inputs  [get_pins -hierarchical */D]
set flop_clocks  [get_pins -hierarchical */CLK]

proc macro_pins {macros names} {
    set pins {}
    foreach macro $macros {
        foreach name $names {
            foreach pin [get_pins -quiet [get_full_name $macro]/$name] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set classes [list \
    "tag macro to data or check macro enable" \
        [list -from $tag_macros -to [macro_pins [concat $data_macros $check_macros] {ce_in}]] \
    "tag macro to tag macro inputs" \
        [list -from $tag_macros -to [macro_pins $tag_macros {ce_in we_in addr_in* wd_in*}]] \
    "tag macro to clock-gate enable" \
        [list -from $tag_macros -to $gate_enables] \
    "tag macro to register" \
        [list -from $tag_macros -to $flop_inputs] \
    "lane combine" \
        [list -to [get_pins -hierarchical {*result_word*/D}]] \
    "forwarding loop (address and way match)" \
        [list -to [get_pins -hierarchical {u_race.b_match*/D}]] \
    "macro read and decode" \
        [list -from [concat $data_macros $check_macros] -to $flop_inputs] \
    "register to clock-gate enable" \
        [list -from $flop_clocks -to $gate_enables] \
    "APB crossing" \
        [list -to [get_pins -hierarchical {*_sync.first_stage*/D}]] \
]
foreach prefix {south_ north_ apb_} {
    lappend classes "inputs $prefix*" [list -from [get_ports -filter "direction == input" $prefix*]]
    lappend classes "outputs $prefix*" [list -to [get_ports -filter "direction == output" $prefix*]]
}

puts $channel ""
puts $channel [format "%-42s %9s  %-11s %s" kind "slack ps" endpoint "startpoint -> endpoint"]
foreach {label selection} $classes {
    set worst [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
        puts $channel [format "%-42s %9s" $label "no path"]
        continue
    }
    set path [lindex $worst 0]
    set endpoint [get_property $path endpoint]
    puts $channel [format "%-42s %9.1f  %-11s %s -> %s" $label [get_property $path slack] \
        [endpoint_kind $endpoint] [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
}

# Input ports by the kind of their real endpoint
puts $channel ""
puts $channel "Worst input path of each port group by the kind of its endpoint"
foreach prefix {south_ north_} {
    foreach kind {register clock_gate macro} {
        set ends {}
        switch $kind {
            register   { set ends $flop_inputs }
            clock_gate { set ends $gate_enables }
            macro      { set ends [macro_pins [concat $data_macros $check_macros $tag_macros] {ce_in we_in addr_in* wd_in*}] }
        }
        set worst [find_timing_paths -path_delay max -from [get_ports -filter "direction == input" $prefix*] \
            -to $ends -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
            puts $channel [format "  %-8s %-11s %9s" $prefix* $kind "no path"]
            continue
        }
        set path [lindex $worst 0]
        puts $channel [format "  %-8s %-11s %9.1f  %s -> %s" $prefix* $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel

set channel [open $report_file]
puts [read $channel]
close $channel
