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
# under it; the frozen flow aimed 10% under the limit. A frozen driver keeps its place: it takes only a size that
# fits there among the cells beside it, and where none brings the net under the limit it keeps its master and a new
# buffer drives the net's loads.
set frozen_names {}
set components 0
foreach line [split [read [open $::env(FROZEN_DEF)]] \n] {
    if {[string match "COMPONENTS *" $line]} { set components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set frozen_names $name 1
        dict set frozen_names [string map {\\ {}} $name] 1
    }
}
if {![dict size $frozen_names]} { error "no cells read from the frozen layout $::env(FROZEN_DEF)" }
proc net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
# Whether a cell of the given width stands at the place of inst without touching any other cell but fillers
proc fits_in_place {inst width} {
    global block
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + $width}]
    set row_box [[$block getCoreArea] xMax]
    if {$x1 > $row_box} { return 0 }
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isFiller]} continue
        set near [$other getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            return 0
        }
    }
    return 1
}
set resized {}
set in_place {}
set slew_buffers {}
set slew_buffer_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
foreach name [slew_pins] {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || $driver in $resized || $driver in $in_place} continue
    set frozen [dict exists $frozen_names [$driver getName]]
    set original [[$driver getMaster] getName]
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $original -> function flavour]} {
        puts $report "slew: [$driver getName] ($original) left, [format %.0f [net_slew $net]] ps on [$net getName]"
        continue
    }
    set sizes {}
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$original] 0]] {
        set master [$db findMaster [get_name $cell]]
        if {[string match ${function}x*_ASAP7_75t_$flavour [get_name $cell]] && ![string match *xp* [get_name $cell]]
            && [$master getWidth] > [[$driver getMaster] getWidth]} {
            lappend sizes [list [$master getWidth] [get_name $cell]]
        }
    }
    set met 0
    foreach size [lsort -integer -index 0 $sizes] {
        if {$frozen && ![fits_in_place $driver [lindex $size 0]]} break
        replace_cell [$driver getName] [lindex $size 1]
        if {[net_slew $net] < 0.9 * $slew_limit} { set met 1; break }
    }
    if {!$frozen} {
        lappend resized $driver
        puts $report "slew: [$driver getName] to [[$driver getMaster] getName], [format %.0f [net_slew $net]] ps on [$net getName]"
        continue
    }
    if {$met} {
        lappend in_place $driver
        puts $report "slew: frozen [$driver getName] to [[$driver getMaster] getName] in place,\
            [format %.0f [net_slew $net]] ps on [$net getName]"
        continue
    }
    if {[[$driver getMaster] getName] ne $original} { replace_cell [$driver getName] $original }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [sta::db_to_sta_pin $iterm] }
    }
    # The buffer stands halfway from the driver to its loads' centre, which halves the wire that each of the two
    # drives.
    set index [llength $slew_buffers]
    lassign [$driver getLocation] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr load_x $x
        incr load_y $y
    }
    set count [expr {[llength [$net getITerms]] - 1}]
    set x [expr {($driver_x + $load_x / $count) / 2}]
    set y [expr {($driver_y + $load_y / $count) / 2}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $slew_buffer_sizes 0] -load_pins $loads \
        -buffer_name eco_slew_${round}_$index -net_name eco_slew_net_${round}_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    set buffered_net [[$buffer findITerm Y] getNet]
    foreach size [lrange $slew_buffer_sizes 1 end] {
        if {[net_slew $buffered_net] < 0.9 * $slew_limit} break
        replace_cell [$buffer getName] $size
    }
    lappend slew_buffers $buffer
    puts $report "slew: frozen [$driver getName] keeps $original, [$buffer getName] ([[$buffer getMaster] getName])\
        drives its loads, [format %.0f [net_slew $buffered_net]] ps on [$buffered_net getName]"
}
puts "Slew: [llength $resized] new drivers resized, [llength $in_place] frozen drivers resized in place,\
    [llength $slew_buffers] buffers: [worst]"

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

# ROOTS OF THE CHANGE'S SUBTREES
# Routed, a subtree of the change can clock its flops later than the placement's estimate, most where its wires run
# round the pilot store. A root buffer (eco_clock_root_*) whose flops' mean arrival lies more than 8 ps from the
# median of the frozen flops within 60 um of them moves to the net of the frozen tree within 30 um whose arrival, with
# 0.5 ps for each micron to the root, makes up the difference best and by 5 ps more than where it hangs, in every
# round but the last. The next round times the new wire; with 0.2 ps a micron and 60 um, a move in scratch layout S3
# went 47 ps late.
proc subtree_flops {net} {
    set flops {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} { lappend flops $inst; continue }
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend stack [[$inst findITerm Y] getNet] }
        }
    }
    return $flops
}
proc clock_arrival {inst} {
    get_property [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "name == CLK"] arrival_max_rise
}
set frozen_flops {}
set tree_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $frozen_names [$inst getName]] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend frozen_flops [list $inst {*}[$inst getLocation]]
    }
    if {[string match BUF* [$master getName]] && ![string match eco_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
        }
        if {$buffers} { lappend tree_nets [list $net $inst] }
    }
}
set roots_moved {}
foreach root [$block getInsts] {
    if {![string match eco_clock_root_* [$root getName]]} continue
    set flops [subtree_flops [[$root findITerm Y] getNet]]
    if {![llength $flops]} continue
    set times [lmap flop $flops {clock_arrival $flop}]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set near {}
    foreach entry $frozen_flops {
        lassign $entry flop x y
        if {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) <= 60.0} { lappend near [clock_arrival $flop] }
    }
    if {![llength $near]} continue
    set target [lindex [lsort -real $near] [expr {[llength $near] / 2}]]
    set error [expr {$mean - $target}]
    set line [format "clock root: %s, %d flops at %.1f ps mean, %.1f ps from the frozen flops' median %.1f" \
        [$root getName] [llength $flops] $mean $error $target]
    if {abs($error) <= 8.0 || $round >= $::env(LAST_ROUND)} { puts $report $line; continue }
    set input [$root findITerm A]
    set feed [$input getNet]
    set want [expr {[get_property [get_pins -of_objects [sta::db_to_sta_inst $root] -filter "name == A"] arrival_max_rise] \
        - $error}]
    lassign [$root getLocation] root_x root_y
    set best ""
    set best_cost 1e18
    foreach entry $tree_nets {
        lassign $entry net driver
        if {$net eq $feed} continue
        set taken 0
        foreach iterm [$net getITerms] { if {[string match eco_clock_root_* [[$iterm getInst] getName]]} { set taken 1 } }
        if {$taken} continue
        lassign [$driver getLocation] x y
        set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        if {$length > 30.0} continue
        set arrival [get_property [get_pins -of_objects [sta::db_to_sta_inst $driver] -filter "name == Y"] arrival_max_rise]
        set cost [expr {abs($arrival + 0.5 * $length - $want)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $net }
    }
    if {$best eq "" || $best_cost >= abs($error) - 5.0} { puts $report "$line, kept"; continue }
    odb::dbITerm_disconnect $input
    odb::dbITerm_connect $input $best
    lappend roots_moved $root
    puts $report "$line, moved from [$feed getName] to [$best getName]"
}
puts "Clock roots: [llength $roots_moved] moved"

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

# DETOURS
# A net on a path that still misses the setup margin, or over the slew limit, whose wire runs more than half again as
# long as its pins' box and 5 um more, is routed again with the changed nets: the splices' routes can send held nets
# round a marker far from their pins.
proc detoured {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set box [$net getTermBBox]
    expr {[$wire getLength] > 1.5 * ([$box dx] + [$box dy]) + 5 * $dbu}
}
set detours {}
set detour_pins {}
foreach end [failing max slow $setup_margin] {
    foreach pin [[$end path] pins] { lappend detour_pins $pin }
}
foreach name [slew_pins] { lappend detour_pins [get_pins $name] }
foreach pin $detour_pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $detours [$net getName]]} continue
    if {[detoured $net]} { dict set detours [$net getName] $net }
}
puts "Detours: [dict size $detours] nets on failing paths or over the slew limit run far from their pins"
puts $report "detours: [lsort [dict keys $detours]]"

# PLACEMENT
# Frozen drivers that grew in place stay locked there; new and resized cells of the change and new buffers move.
set moving [concat $resized $slew_buffers $added]
foreach inst [concat $moving $in_place] { clear_fillers $inst }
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
set boxes [lmap inst [concat $moving $in_place] { $inst getBBox }]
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
dict for {name net} $detours { if {$net ni $touched} { lappend touched $net } }
set wires 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "Changed nets: [llength $touched], $covering of them over the new or larger cells, $wires lose their wires"

if {![llength $swapped] && ![llength $resized] && ![llength $in_place] && ![llength $slew_buffers] && ![llength $added]
    && ![dict size $detours] && ![llength $roots_moved]} {
    puts $report "changes none"
    close $report
    exit
}
puts $report "unrouted: [worst]"
puts $report "cells to SLVT [llength $swapped], drivers resized [llength $resized], frozen drivers resized in place\
    [llength $in_place], slew buffers [llength $slew_buffers], hold buffers [llength $added], nets off their route [dict size $detours],\
    clock roots moved [llength $roots_moved]"
puts $report "nets changed [llength $touched], $covering of them over the new or larger cells, with wires destroyed $wires"
close $report
puts [read [open $build/eco_timing.rpt]]

write_def $build/eco_patched.def
