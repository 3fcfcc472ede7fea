# ----------------------------------------------------------------------
# metal_netlist.tcl  Netlist change of the metal revision on spare cells
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $::env(METAL_BASE)/$design.odb
set block [ord::get_db_block]
file mkdir $build_dir/netlist

# ----------------------------------------------------------------------
# Signals that the change reads
# ----------------------------------------------------------------------

# ASAP7 scan flops have QN only, so a register's output net carries its
# complement. The read-data flop and the capture flop are also tapped at D.
set sources [dict create \
    t2_n          {u_race.t2$_SDFF_PP0_ QN} \
    combine_n     {u_race.b_combine$_SDFF_PP0_ QN} \
    count0_n      {u_race.uncorrected_count[0]$_SDFF_PP0_ QN} \
    count1_n      {u_race.uncorrected_count[1]$_SDFF_PP0_ QN} \
    count2_n      {u_race.uncorrected_count[2]$_SDFF_PP0_ QN} \
    count3_n      {u_race.uncorrected_count[3]$_SDFF_PP0_ QN} \
    reset_n       {core_reset$_DFF_P_ QN} \
    captured_n    {u_apb.u_core_side.captured$_SDFF_PP0_ QN} \
    request_n     {u_apb.u_request_sync.second_stage$_DFF_P_ QN} \
    write_n       {u_apb.u_command_sync.second_stage[11]$_DFF_P_ QN} \
    word3_n       {u_apb.u_command_sync.second_stage[10]$_DFF_P_ QN} \
    word2_n       {u_apb.u_command_sync.second_stage[9]$_DFF_P_ QN} \
    word1_n       {u_apb.u_command_sync.second_stage[8]$_DFF_P_ QN} \
    word0_n       {u_apb.u_command_sync.second_stage[7]$_DFF_P_ QN} \
    column0_n     {u_apb.u_command_sync.second_stage[1]$_DFF_P_ QN} \
    capture       {u_apb.u_core_side.captured$_SDFF_PP0_ D}]

set source_nets [dict create]
dict for {signal entry} $sources {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name of signal $signal is not in the grade's database"
    }
    dict set source_nets $signal [[$inst findITerm $pin] getNet]
}

# The read-data bit's D comes from an inverter late in the cycle. The change
# takes the inverter's input and puts a NAND2 in the inverter's place, so that
# the new term adds one gate to that path and not two.
set read_flop [$block findInst {u_apb.u_core_side.read_data[4]$_DFFE_PP_}]
set read_driver ""
foreach iterm [[[$read_flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set read_driver [$iterm getInst]
    }
}
if {$read_driver eq "" || ![string match INV* [[$read_driver getMaster] getName]]} {
    error "read_data\[4\] D is not driven by an inverter, so the read path of the change does not apply"
}
dict set source_nets read_data4_n [[$read_driver findITerm A] getNet]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# A register's output often reaches its loads through buffers and inverters.
# Each signal is tapped on the net of its tree, of the same polarity, whose
# driver stands nearest to the spare cell, so that no far register output
# gains a long wire.
proc single_input {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc tree_nets {net} {
    set found [list [list $net 0]]
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![single_input $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flip [string match INV* [[$inst getMaster] getName]]
                    set next [list [$output getNet] [expr {$inverted ^ $flip}]]
                    lappend found $next
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

proc tap {signal x y} {
    global source_nets
    set best ""
    set best_distance 0
    foreach entry [tree_nets [dict get $source_nets $signal]] {
        lassign $entry net inverted
        set place [driver_place $net]
        if {$inverted || $place eq ""} {
            continue
        }
        lassign $place driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------

# One row a cell: name, spare kind, the registers that it sits by, output,
# inputs in pin order. The event flop and its gates stand by the race
# controller's registers, the sticky flop and the read path by the
# core-side register block. Outputs that end in _n are complements.
set change {
    read_data4_new  nand2  apb   read_data4_new  {read_data4_n dropped_read_n}
    dropped_read_n  nand2  apb   dropped_read_n  {capture dropped_shown}
    dropped_shown   nor2   apb   dropped_shown   {word_other dropped_n}
    dropped         flop   apb   dropped_n       {dropped_next}
    dropped_next    inv    apb   dropped_next    {dropped_next_n}
    dropped_next_n  oai22  apb   dropped_next_n  {dropped_seen dropped_kept reset_n reset_n}
    dropped_kept    nor2   apb   dropped_kept    {dropped_n clear}
    clear           nor2   apb   clear           {word_other clear_n}
    clear_n         nand2  apb   clear_n         {applied write_clear}
    applied         nor2   apb   applied         {captured_n request_n}
    write_clear     nor2   apb   write_clear     {write_n column0_n}
    word_other      nand2  apb   word_other      {word_low word_high}
    word_low        nor2   apb   word_low        {word0_n word1_n}
    word_high       nor2   apb   word_high       {word2_n word3}
    word3           inv    apb   word3           {word3_n}
    combine_seen    flop   race  combine_seen_n  {combine_t2}
    combine_t2      nor2   race  combine_t2      {t2_n combine_n}
    dropped_seen    aoi22  race  dropped_seen    {combine_seen_n combine_seen_n count_zero count_zero}
    count_zero      nor2   race  count_zero      {count_low_any count_high_any}
    count_low_any   nand2  race  count_low_any   {count0_n count1_n}
    count_high_any  nand2  race  count_high_any  {count2_n count3_n}
}

# The read-data flop takes the new bit in place of its inverter's output
set rewired {{u_apb.u_core_side.read_data[4]$_DFFE_PP_ D read_data4_new}}

# ----------------------------------------------------------------------
# Spare cells nearest to each place
# ----------------------------------------------------------------------

proc centre {names} {
    global block
    set x 0
    set y 0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

set places [dict create \
    race [centre {u_race.t2$_SDFF_PP0_ u_race.b_combine$_SDFF_PP0_ \
                  u_race.uncorrected_count[0]$_SDFF_PP0_ u_race.uncorrected_count[3]$_SDFF_PP0_}] \
    apb  [centre {u_apb.u_core_side.read_data[4]$_DFFE_PP_ u_apb.u_core_side.captured$_SDFF_PP0_ \
                  u_apb.u_command_sync.second_stage[10]$_DFF_P_}]]

# Spare cells by kind, with the place of their group's tie
set free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
        set tie [$block findInst ${group}_tielo]
        lassign [$tie getLocation] x y
        dict lappend free $kind [list [$inst getName] $x $y]
    }
}

proc take_spare {kind place} {
    global free places
    lassign [dict get $places $place] x y
    set best ""
    set best_distance 0
    foreach entry [dict get $free $kind] {
        lassign $entry name spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < $best)} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare $kind left"
    }
    set remaining {}
    foreach entry [dict get $free $kind] {
        if {[lindex $entry 0] ne $best} {
            lappend remaining $entry
        }
    }
    dict set free $kind $remaining
    return $best
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set changed [dict create]

proc mark {net} {
    dict set ::changed [$net getName] 1
}

# A source signal is tapped near the cell that reads it; a new signal gets
# a net of its own
set nets [dict create]

proc signal_net {signal inst} {
    global nets block source_nets
    if {[dict exists $source_nets $signal]} {
        lassign [$inst getLocation] x y
        return [tap $signal $x $y]
    }
    if {![dict exists $nets $signal]} {
        set net [odb::dbNet_create $block metal_$signal]
        dict set nets $signal $net
    }
    return [dict get $nets $signal]
}

# Spare cells and their tie nets are dont_touch, which the move lifts for
# its own pins only
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    mark $net
}

# Inputs in the order of their pin names (A, B or A1, A2, B1, B2)
proc compare_pins {first second} {
    return [string compare [[$first getMTerm] getName] [[$second getMTerm] getName]]
}

# Spare cells are taken in the order of the table, so the read path gets the
# nearest ones. A flop keeps its clock, scan enable and chain, and gains loads
# on QN.
set cells_before [llength [$block getInsts]]
set taken [dict create]
foreach {cell kind place output inputs} $change {
    set name [take_spare $kind $place]
    dict set taken $cell $name
    if {$kind eq "flop"} {
        set net [[[$block findInst $name] findITerm QN] getNet]
        dict set nets $output $net
        mark $net
    }
}

set used {}
foreach {cell kind place output inputs} $change {
    set name [dict get $taken $cell]
    set inst [$block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set input_pins {}
    set output_pin ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output_pin $iterm
        } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
            lappend input_pins $iterm
        }
    }
    if {[llength $input_pins] != [llength $inputs]} {
        error "$name has [llength $input_pins] inputs, the change gives $cell [llength $inputs]"
    }
    set input_pins [lsort -command compare_pins $input_pins]
    foreach iterm $input_pins signal $inputs {
        move_pin $iterm [signal_net $signal $inst]
    }

    if {$kind ne "flop"} {
        move_pin $output_pin [signal_net $output $inst]
    }
    $inst setDoNotTouch $held
    lappend used [list $cell $name [[$inst getMaster] getName] $output $inputs]
}

foreach entry $rewired {
    lassign $entry name pin signal
    set inst [$block findInst $name]
    move_pin [$inst findITerm $pin] [signal_net $signal $inst]
}

# ----------------------------------------------------------------------
# Revision 0x02
# ----------------------------------------------------------------------

# Bits 0 and 1 change, each by swapping the nets of its two tie cells
set revision 0x02
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_apb.u_revision.g_bit\[$bit\].u_high"]
    set low  [$block findInst "u_apb.u_revision.g_bit\[$bit\].u_low"]
    set high_pin [$high findITerm H]
    set low_pin  [$low findITerm L]
    set bit_net  [$block findNet "u_apb.revision\[$bit\]"]
    set wanted [expr {($revision >> $bit) & 1 ? $high_pin : $low_pin}]
    if {[$wanted getNet] eq $bit_net} {
        continue
    }
    set high_net [$high_pin getNet]
    set low_net  [$low_pin getNet]
    foreach inst [list $high $low] {
        $inst setDoNotTouch 0
    }
    $high_pin disconnect
    $low_pin disconnect
    $high_pin connect $low_net
    $low_pin connect $high_net
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
    }
    mark $high_net
    mark $low_net
    puts "revision bit $bit now from [[$wanted getInst] getName]"
}

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

set channel [open $build_dir/netlist/spares_used.txt w]
puts $channel [format "%-16s %-18s %-22s %-16s %s" cell spare master output inputs]
foreach entry $used {
    lassign $entry cell name master output inputs
    puts $channel [format "%-16s %-18s %-22s %-16s %s" $cell $name $master $output [join $inputs { }]]
}
close $channel

set channel [open $build_dir/netlist/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "[llength $used] spare cells used, [dict size $changed] nets changed"

# The change adds and removes no cell
if {[llength [$block getInsts]] != $cells_before} {
    error "the cell count changed from $cells_before to [llength [$block getInsts]]"
}

save_stage netlist
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/netlist/$design.v
