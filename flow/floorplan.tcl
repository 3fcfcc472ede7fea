# ----------------------------------------------------------------------
# floorplan.tcl  Die, rows, macros, pins and taps of the amo block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_views
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------

source $outline_file
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $core_margin}]
set die_height  [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------

# Slot of each macro by its name: data word w, check or tag, and way
set macro_slot [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {[regexp {word\D*(\d+)\D.*data_way(\d)} $name -> word way]} {
        set kind D$word
    } elseif {[regexp {check_way(\d)} $name -> way]} {
        set kind C
    } elseif {[regexp {tag_way(\d)} $name -> way]} {
        set kind T
    } else {
        error "macro $name fits no slot"
    }
    if {[dict exists $macro_slot $kind,$way]} {
        error "macros [dict get $macro_slot $kind,$way] and $name share slot $kind way $way"
    }
    dict set macro_slot $kind,$way $name
    set macro_master_object [$inst getMaster]
}
if {[dict size $macro_slot] != 2 * [llength $macro_order]} {
    error "found [dict size $macro_slot] macros of $macro_master, expected [expr {2 * [llength $macro_order]}]"
}

set macro_width  [ord::dbu_to_microns [$macro_master_object getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master_object getHeight]]

# A narrow strip behind the last macro's back serves little, so the channels share
# it, where the macro-input hold cells need room. They also give up the little that
# the rows may lack.
set pairs      [expr {[llength $macro_order] / 2}]
set row_width  [expr {2 * $pairs * $macro_width + $pairs * $macro_channel}]
set east_strip [expr {$core_width - $row_width}]
if {$east_strip < $minimum_strip} {
    set macro_channel [expr {floor(($core_width - 2 * $pairs * $macro_width) / $pairs * 1000) / 1000}]
    set row_width     [expr {2 * $pairs * $macro_width + $pairs * $macro_channel}]
}
if {$macro_channel < $minimum_channel} {
    error "the core of $core_width um leaves channels of $macro_channel um"
}
set pair_width [expr {2 * $macro_width + $macro_channel}]
puts [format "macro channel %.3f um, east strip %.3f um" $macro_channel [expr {$core_width - $row_width}]]

# Row bottoms on the 2.16 um grid, where the cell rows and the M4 tracks of the macro pins meet
set row_bottom(0) [expr {$core_top - $north_band - $macro_height}]
set row_bottom(1) [expr {$core_bottom + $south_band}]
foreach way {0 1} {
    set row_bottom($way) [expr {round($row_bottom($way) / $macro_grid) * $macro_grid}]
}

# Way 0 in the north row and way 1 in the south row, each pair MY then R0 with its pins
# facing the shared channel
set position 0
foreach kind $macro_order {
    set pair_left [expr {$core_left + ($position / 2) * $pair_width}]
    if {$position % 2 == 0} {
        set left        $pair_left
        set orientation MY
        set column      [list $pair_left [expr {$pair_left + $macro_width + $macro_channel / 2}]]
    } else {
        set left        [expr {$pair_left + $macro_width + $macro_channel}]
        set orientation R0
        set column      [list [expr {$pair_left + $macro_width + $macro_channel / 2}] [expr {$pair_left + $pair_width}]]
    }
    set column_span($kind) $column
    foreach way {0 1} {
        place_macro -macro_name [dict get $macro_slot $kind,$way] \
            -location [list $left $row_bottom($way)] -orientation $orientation
    }
    incr position
}

# Every macro inside the core and clear of the others
set core [$block getCoreArea]
set macro_boxes {}
foreach name [dict values $macro_slot] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro $name overlaps another"
        }
    }
    lappend macro_boxes $box
}

# ----------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
report_design_area

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

suppress_message PPL 70

# Spreads ports evenly over a stretch of one edge, alternating the edge's layers
proc place_edge_pins {ports edge from to} {
    global pin_layers die_width die_height
    set count [llength $ports]
    set step  [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $pin_layers($edge) [expr {$index % [llength $pin_layers($edge)]}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Centres a list of ports on a point of an edge, at the control pitch
proc place_centred_pins {ports edge centre} {
    set half [expr {[llength $ports] * $::control_pin_pitch / 2}]
    place_edge_pins $ports $edge [expr {$centre - $half}] [expr {$centre + $half}]
}

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set placed [dict create]

proc take {port} {
    global ports placed
    if {$port ni $ports} {
        error "port $port is missing"
    }
    dict set placed $port 1
    return $port
}

# Line bits of word w over column w, home and outbound bits interleaved
for {set word 0} {$word < 8} {incr word} {
    set south_pins {}
    set north_pins {}
    for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
        lappend south_pins [take south_rsp_line\[$bit\]]
        lappend north_pins [take north_home_line\[$bit\]] [take north_msg_line\[$bit\]]
    }
    lappend south_pins [take south_rsp_poison\[$word\]]
    lappend north_pins [take north_msg_poison\[$word\]]
    place_edge_pins $south_pins south {*}$column_span(D$word)
    place_edge_pins $north_pins north {*}$column_span(D$word)
}

# Control pins at the centre of the north and south edges, clock and reset in the middle
set centre [lindex $column_span(C) 1]
set south_pins {}
set north_pins {}
set east_pins {}
foreach port [lsort -dictionary $ports] {
    if {[dict exists $placed $port] || $port in {core_clk core_rst_n}} {
        continue
    }
    if {[string match south_* $port]} {
        lappend south_pins [take $port]
    } elseif {[string match north_* $port]} {
        lappend north_pins [take $port]
    } elseif {[string match apb_* $port] || $port in {test_mode scan_en scan_in\[8\] scan_out\[8\]}} {
        lappend east_pins [take $port]
    }
}
set half [expr {[llength $south_pins] / 2}]
set south_pins [concat [lrange $south_pins 0 [expr {$half - 1}]] [take core_clk] [take core_rst_n] [lrange $south_pins $half end]]
place_centred_pins $south_pins south $centre
place_centred_pins $north_pins north $centre

# APB, test and the APB chain spread beside the middle band, where the APB block sits
set middle_south [expr {$row_bottom(1) + $macro_height}]
set middle_north $row_bottom(0)
place_edge_pins $east_pins east $middle_south $middle_north

# Core chains beside the north and south macro rows, scan_in over scan_out
set chain_strips [list \
    $middle_north $core_top    {0 1 2 3} \
    $core_bottom  $middle_south {4 5 6 7}]
foreach {low high chains} $chain_strips {
    set pitch [expr {($high - $low) / [llength $chains]}]
    set top $high
    foreach chain $chains {
        place_edge_pins [list [take scan_out\[$chain\]] [take scan_in\[$chain\]]] east \
            [expr {$top - $pitch}] $top
        set top [expr {$top - $pitch}]
    }
}

foreach port $ports {
    if {![dict exists $placed $port]} {
        error "port $port belongs to no interface"
    }
}

save_stage floorplan
