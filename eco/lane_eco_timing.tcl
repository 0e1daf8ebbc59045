set build $::env(BUILD)
set round $::env(ROUND)
source flow/read_corners.tcl

# The failing paths may take the SLVT flavour of their own cells, whose layout differs only in its implant layers.
foreach corner {slow fast} code {SS FF} {
    foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_SLVT_${code}_nldm_211120.lib.gz
    }
}
source flow/read_lefs.tcl
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *BUF*_ASAP7_75t_SL}

# The spliced route is timed on the parasitics that sign-off extracts from it.
foreach corner {slow fast} { read_spef -corner $corner $build/eco_routed.spef }

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set setup_margin 5
set hold_margin 10
set slew_limit 320
set hold_cell BUFx2_ASAP7_75t_R

proc worst {} {
    format "setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]
}
proc failing {delay corner margin} {
    find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    return [lsort $pins]
}
proc slew_pins {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

# ROUTED STATE
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
}
set report [open $build/eco_timing.rpt w]
puts $report "routed: [worst], [llength [slew_pins]] pins over the slew limit"
puts "Routed: [worst]"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {cap slew fanout} > $build/eco_routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $build/eco_routed_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_routed_electrical.rpt

# SETUP BY THRESHOLD
# On the worst path the data cell with the longest delay of its own takes SLVT, one cell at a time, until every path
# has the margin. The wires stay as they are.
proc slvt_twin {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*)_(R|L)$} [$master getName] -> base]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    return [lindex [get_lib_cells -quiet */${base}_SL] 0]
}
set swapped {}
set stuck {}
while {[llength $swapped] < 400} {
    set ends {}
    foreach end [failing max slow $setup_margin] {
        if {[get_full_name [[$end vertex] pin]] ni $stuck} { lappend ends $end }
    }
    if {![llength $ends]} break
    set end [lindex $ends 0]
    set best ""
    set longest 0
    set input ""
    foreach pin [lreverse [[$end path] pins]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$input ne "" && [sta::pin_direction $pin] eq "output"} {
            set delay [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
            if {$delay > $longest && [slvt_twin $inst] ne ""} {
                set longest $delay
                set best $inst
            }
        }
        set input [expr {[sta::pin_direction $pin] eq "input" && $inst ne "NULL" ? $pin : ""}]
    }
    if {$best eq ""} {
        lappend stuck [get_full_name [[$end vertex] pin]]
        continue
    }
    replace_cell [$best getName] [get_name [slvt_twin $best]]
    lappend swapped [$best getName]
}
puts "Setup: [llength $swapped] cells took SLVT, [llength $stuck] endpoints have none left to take it: [worst]"
puts $report "setup: [llength $swapped] cells to SLVT: [lsort $swapped]"
foreach name $stuck { puts $report "setup missed at $name" }

# ROOM
# Fillers within a few sites of a cell that grows or comes in are taken out, and every other cell is locked while it
# is legalized, so that only these cells move.
proc clear_fillers {inst} {
    global block dbu
    set box [$inst getBBox]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {3 * $dbu}]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isFiller]} continue
        set near [$other getBBox]
        if {[$near yMin] >= [$box yMax] + $height || [$near yMax] <= [$box yMin] - $height} continue
        if {[$near xMax] + $reach <= [$box xMin] || [$near xMin] - $reach >= [$box xMax]} continue
        odb::dbInst_destroy $other
    }
}

# SLEW
# The driver of a net over the limit takes the next larger size of its own function and flavour until the net is
# under it; the frozen flow aimed 10% under the limit.
proc net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
set resized {}
foreach name [slew_pins] {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || $driver in $resized} continue
    regexp {^(.*)x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> function flavour
    set sizes {}
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]] {
        set master [$db findMaster [get_name $cell]]
        if {[string match ${function}x*_ASAP7_75t_$flavour [get_name $cell]] && ![string match *xp* [get_name $cell]]
            && [$master getWidth] > [[$driver getMaster] getWidth]} {
            lappend sizes [list [$master getWidth] [get_name $cell]]
        }
    }
    foreach size [lsort -integer -index 0 $sizes] {
        replace_cell [$driver getName] [lindex $size 1]
        if {[net_slew $net] < 0.9 * $slew_limit} break
    }
    lappend resized $driver
    puts $report "slew: [$driver getName] to [[$driver getMaster] getName], [format %.0f [net_slew $net]] ps on [$net getName]"
}
puts "Slew: [llength $resized] drivers resized: [worst]"

# CLOCK LEAVES OF THE CHANGE
# A leaf buffer of the change (eco_clock_*) takes the next clock buffer size while its flops' clock slew exceeds the
# worst of the frozen leaves'. In run EW3 one leaf of the west request stages, whose flops the placement that keeps
# off frozen wires had spread, reached 73.8 ps at TT (limit 60) and clocked a port register 70 ps after the mean.
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
proc sink_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
set frozen_clock_slew 0
set change_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_sizes} continue
    if {[string match eco_clock_* [$driver getName]]} {
        lappend change_leaves [list $driver $net]
    } else {
        set frozen_clock_slew [expr {max($frozen_clock_slew, [sink_slew $net])}]
    }
}
foreach leaf $change_leaves {
    lassign $leaf driver net
    if {[sink_slew $net] <= $frozen_clock_slew} continue
    set before [sink_slew $net]
    set index [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    foreach size [lrange $clock_sizes [expr {$index + 1}] end] {
        replace_cell [$driver getName] $size
        if {[sink_slew $net] <= $frozen_clock_slew} break
    }
    lappend resized $driver
    puts $report [format "clock: %s to %s, flops' clock slew %.1f to %.1f ps at SS (frozen leaves at most %.1f)" \
        [$driver getName] [[$driver getMaster] getName] $before [sink_slew $net] $frozen_clock_slew]
}
puts "Clock leaves: [worst]"

# HOLD
# Each end under the hold margin at either corner gets a buffer ahead of its pin, as the frozen flow's hold cells, if
# its setup slack can pay for it. Ends within half a picosecond of the margin are left, so that a later round does
# not chase the route's last tenths.
set added {}
foreach corner {fast slow} {
    foreach end [failing min $corner [expr {$hold_margin - 0.5}]] {
        set pin [[$end vertex] pin]
        set name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin + 20} {
            puts $report "hold left at $name: [format %.1f [expr {[$end slack] * 1e12}]] ps, setup [format %.1f $setup] ps"
            continue
        }
        set index [llength $added]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_${round}_$index \
            -net_name eco_hold_net_${round}_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        lappend added [sta::sta_to_db_inst $buffer]
        puts $report "hold: buffer before $name, [format %.1f [expr {[$end slack] * 1e12}]] ps at [string toupper $corner]"
    }
}
puts "Hold: [llength $added] buffers: [worst]"

# PLACEMENT
set moving [concat $resized $added]
foreach inst $moving { clear_fillers $inst }
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {$inst ni $moving} { $inst setPlacementStatus LOCKED }
}
foreach inst $moving { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
    if {$inst ni $moving} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# CHANGED NETS
# A net loses its wire when its pins changed or a cell on it moved or took another footprint. A change of threshold
# voltage alone keeps it.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set change [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]]} continue
        lassign [dict get $cells [$inst getName]] master x y
        set same [expr {[regsub {_(R|L|SL)$} $master ""] eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]}]
        if {!$same || [list $x $y] ne [$inst getLocation]} { set change 1 }
    }
    if {$change} { lappend touched $net }
}
# Wires on M1 and M2 across a cell that came in or grew keep the router from its pins, so their nets are routed
# again too.
set boxes [lmap inst $moving { $inst getBBox }]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set covering 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $touched} continue
    $iterator begin [$net getWire]
    set covers 0
    while {!$covers && [$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        foreach box $boxes {
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax]
                && [$shape yMax] > [$box yMin]} {
                set covers 1
                break
            }
        }
    }
    if {$covers} {
        lappend touched $net
        incr covering
    }
}
set wires 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "Changed nets: [llength $touched], $covering of them over the new or larger cells, $wires lose their wires"

if {![llength $swapped] && ![llength $resized] && ![llength $added]} {
    puts $report "changes none"
    close $report
    exit
}
puts $report "unrouted: [worst]"
puts $report "cells to SLVT [llength $swapped], drivers resized [llength $resized], hold buffers [llength $added]"
puts $report "nets changed [llength $touched], $covering of them over the new or larger cells, with wires destroyed $wires"
close $report
puts [read [open $build/eco_timing.rpt]]

write_def $build/eco_patched.def
