set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc near {a b {tolerance 0.01}} { expr {abs($a - $b) <= $tolerance} }

if {[catch {
    set design $::env(DESIGN)
    set build $::env(BUILD)
    source flow/read_lefs.tcl
    if {$design eq "fhgw_top"} { read_lef $::env(LANE_LEF) }
    set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build/1_floorplan.def"}]
    set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/3_3_place.def"}]
    foreach file [list $floorplan_def $placed_def] {
        if {![file readable $file]} { error "cannot read $file" }
    }
} message]} {
    puts "FAIL cannot start: $message"
    exit 1
}

# LEVEL SETTINGS
# The lane's utilization is judged after routing, so the floorplan's cell area is scaled by the growth that the
# frozen lane showed from the scan netlist to routing, as the floorplan does.
set limits [dict create \
    fhgw_lane {utilization 54.0 tolerance 1.0 routed_growth 1.163 halo 1.08 pins_edge bottom pins_from 50.0 pins_to 140.0 top_layer M5 chains 8} \
    fhgw_top {top_layer M7 chains 18 channel 12.0}]
if {![dict exists $limits $design]} { puts "FAIL unknown design $design"; exit 1 }
set limit [dict get $limits $design]

# ROUTING LAYERS IN THE FLOW'S SETTINGS
if {[catch {
    set ::env(DESIGN) $design
    set text [read [open flow/layers.tcl]]
    if {![regexp {top_signal_layer \[expr \{\$::env\(DESIGN\) eq "fhgw_lane" \? "(M\d)" : "(M\d)"\}\]} $text -> lane_layer top_layer]} {
        error "flow/layers.tcl does not set top_signal_layer as expected"
    }
    set flow_layer [expr {$design eq "fhgw_lane" ? $lane_layer : $top_layer}]
} message]} {
    puts "FAIL cannot read the routing layers: $message"
    exit 1
}
if {$flow_layer eq [dict get $limit top_layer]} {
    pass "flow routes signals up to $flow_layer"
} else {
    fail "flow routes signals up to $flow_layer, the level allows [dict get $limit top_layer]"
}

# FLOORPLAN
proc open_def {file} {
    if {[ord::get_db_block] ne "NULL"} { odb::dbChip_destroy [[ord::get_db] getChip] }
    read_def $file
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$file holds no design" }
    return $block
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

if {[catch {
    set block [open_def $floorplan_def]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name]} continue
        set cell_area [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $cell_area}]
            continue
        }
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $name -> drive flavour]} {
            set cell_area [master_area [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
        }
        set area [expr {$area + $cell_area}]
    }
    set growth [expr {[dict exists $limit routed_growth] ? [dict get $limit routed_growth] : 1.0}]
    set floorplan_utilization [expr {100.0 * ($macro_area + $growth * $area) / $core_area}]
} message]} {
    puts "FAIL cannot read the floorplan: $message"
    exit 1
}

if {$design eq "fhgw_lane"} {
    if {[near $die_width $die_height]} {
        pass [format "outline is square, %.2f um" $die_width]
    } else {
        fail [format "outline is %.2f x %.2f um, not square" $die_width $die_height]
    }
    set target [dict get $limit utilization]
    if {abs($floorplan_utilization - $target) <= [dict get $limit tolerance]} {
        pass [format "utilization over macros and cells with scan flops, grown for routing, %.1f%%" $floorplan_utilization]
    } else {
        fail [format "utilization over macros and cells with scan flops, grown for routing, %.1f%%, target %.1f%%" $floorplan_utilization $target]
    }
}

# PLACED DESIGN
if {[catch { set block [open_def $placed_def] } message]} {
    puts "FAIL cannot read the placed design: $message"
    exit 1
}
set die [$block getDieArea]

# Macros: upright, facing pairs, flush with their edges, and ringed by a keep-out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

if {$design eq "fhgw_lane"} {
    set halo [dict get $limit halo]
    set data {}
    set pilot {}
    set twiddle {}
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} { fail "[$inst getName] is $orient, not upright" }
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x64"} {
            lappend twiddle $inst
        } elseif {[um [$box yMax]] > [um [$die yMax]] - 3.0} {
            lappend data $inst
        } else {
            lappend pilot $inst
        }
    }
    if {[llength $macros] == 12 && [llength $data] == 8 && [llength $pilot] == 2 && [llength $twiddle] == 2} {
        pass "8 data-store macros on the north edge, 2 pilot and 2 twiddle macros at the south"
    } else {
        fail "macros: [llength $macros] in all, [llength $data] on the north edge, [llength $pilot] pilot, [llength $twiddle] twiddle"
    }

    # Each pair from the west: pins east (MY), a strip of about 12 um, pins west (R0). The pilot store's east
    # macro faces the logic instead, so both of its macros have their pins east.
    foreach group [list $data $pilot $twiddle] label {data pilot twiddle} {
        set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $group]
        set east_orient [expr {$label eq "pilot" ? "MY" : "R0"}]
        foreach {west east} $sorted {
            if {$east eq ""} { fail "$label macro [$west getName] has no partner"; continue }
            set strip [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {[$west getOrient] eq "MY" && [$east getOrient] eq $east_orient && abs($strip - 12.0) <= 0.1} {
                pass [format "%s pair %s, %s faces a %.2f um strip" $label [$west getName] [$east getName] $strip]
            } else {
                fail [format "%s pair %s (%s), %s (%s) with a %.2f um strip" $label [$west getName] [$west getOrient] \
                    [$east getName] [$east getOrient] $strip]
            }
        }
    }
    set west_edge [um [$die xMin]]
    set east_edge [um [$die xMax]]
    foreach inst $pilot {
        if {[um [[$inst getBBox] xMax]] > $west_edge + 50.0} { fail "pilot macro [$inst getName] is not at the south-west" }
    }
    foreach inst $twiddle {
        if {[um [[$inst getBBox] xMin]] < $east_edge - 50.0} { fail "twiddle macro [$inst getName] is not at the south-east" }
    }

    # Keep-outs: no standard cell within the halo of a macro
    set intruders 0
    set keepouts {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - $halo + 0.01}] [expr {[um [$box yMin]] - $halo + 0.01}] \
            [expr {[um [$box xMax]] + $halo - 0.01}] [expr {[um [$box yMax]] + $halo - 0.01}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
        foreach keepout $keepouts {
            lassign $keepout a b c d
            if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} { incr intruders; break }
        }
    }
    if {$intruders == 0} {
        pass "no cell within $halo um of a macro"
    } else {
        fail "$intruders cells within $halo um of a macro"
    }

    # Signal pins on one edge, within the stretch that faces the spine
    set misplaced 0
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            incr pins
            set box [$bpin getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
            if {[$box yMin] != [$die yMin] || $x < [dict get $limit pins_from] || $x > [dict get $limit pins_to]
                || [string range $layer 1 end] > [string range [dict get $limit top_layer] 1 end]} {
                incr misplaced
                if {$misplaced <= 5} { fail "pin [$bterm getName] at x = $x um on $layer" }
            }
        }
    }
    if {$pins > 0 && $misplaced == 0} {
        pass "$pins signal pins on the south edge between [dict get $limit pins_from] and [dict get $limit pins_to] um"
    } elseif {$pins == 0} {
        fail "no signal pins placed"
    } elseif {$misplaced > 5} {
        fail "$misplaced pins misplaced in all"
    }

    # Supply pins are M5 pieces
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set layers {}
        set count 0
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName]; incr count }
                }
            }
        }
        if {$count > 0 && [dict keys $layers] eq "M5"} {
            pass "$net_name has $count M5 supply pins"
        } else {
            fail "$net_name supply pins: $count on [dict keys $layers]"
        }
    }
}


if {$design eq "fhgw_top"} {
    # Lanes 0 to 3 upright above the spine, 4 to 7 mirrored below it, narrow channels within each row
    set names [lsort -dictionary [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fhgw_lane" ? [$inst getName] : [continue]} }]]
    if {[llength $names] != 8} { fail "[llength $names] lanes placed, expected 8" }
    set upper [lmap name [lrange $names 0 3] { $block findInst $name }]
    set lower [lmap name [lrange $names 4 7] { $block findInst $name }]
    foreach row [list $upper $lower] orient {R0 MX} label {upper lower} {
        set bottoms {}
        foreach inst $row {
            if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], the $label row is $orient" }
            lappend bottoms [[$inst getBBox] yMin]
        }
        if {[llength [lsort -unique $bottoms]] != 1} { fail "the $label row is not aligned" }
        set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
        if {[lmap inst $sorted {$inst getName}] ne [lmap inst $row {$inst getName}]} { fail "the $label row is not in lane order from the west" }
        foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {$gap > [dict get $limit channel] || $gap < 0} {
                fail [format "channel of %.2f um between %s and %s" $gap [$west getName] [$east getName]]
            }
        }
    }
    set spine_low [um [[[lindex $lower 0] getBBox] yMax]]
    set spine_high [um [[[lindex $upper 0] getBBox] yMin]]
    set spine [expr {$spine_high - $spine_low}]
    if {$spine >= 30.0 && $spine <= 50.0} {
        pass [format "lanes in two rows facing a %.1f um spine, channels at most %.0f um" $spine [dict get $limit channel]]
    } else {
        fail [format "spine of %.1f um between the rows, planned about 40" $spine]
    }

    # The die holds the two rows with a margin of at most 12 um for the edge cells and pins.
    set margins [list [expr {[um [[[lindex $lower 0] getBBox] xMin]] - [um [$die xMin]]}] \
        [expr {[um [$die xMax]] - [um [[[lindex $upper 3] getBBox] xMax]]}] \
        [expr {[um [[[lindex $lower 0] getBBox] yMin]] - [um [$die yMin]]}] \
        [expr {[um [$die yMax]] - [um [[[lindex $upper 0] getBBox] yMax]]}]]
    if {[tcl::mathfunc::max {*}$margins] <= 12.0} {
        pass [format "die %.1f x %.1f um, margins %s um" [um [$die dx]] [um [$die dy]] [lmap m $margins {format %.2f $m}]]
    } else {
        fail [format "die %.1f x %.1f um leaves margins of %s um" [um [$die dx]] [um [$die dy]] [lmap m $margins {format %.2f $m}]]
    }
    set channel_west [um [[[lindex $upper 1] getBBox] xMax]]
    set channel_east [um [[[lindex $upper 2] getBBox] xMin]]
    set spine_centre [expr {($spine_low + $spine_high) / 2}]

    # Pins by interface
    set misplaced 0
    set checked 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} { fail "$name has no pin"; incr misplaced; continue }
        set box [$bpin getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set west [expr {[$box xMin] == [$die xMin]}]
        set east [expr {[$box xMax] == [$die xMax]}]
        set north [expr {[$box yMax] == [$die yMax]}]
        set in_spine [expr {$y >= $spine_low && $y <= $spine_high}]
        set good 1
        switch -glob -- $name {
            cpri0_* { set good [expr {$west && $in_spine && $y >= $spine_centre}] }
            cpri1_* { set good [expr {$west && $in_spine && $y <= $spine_centre}] }
            clk { set good [expr {$north && $x >= $channel_west && $x <= $channel_east}] }
            axis_* { set good [expr {$east && $in_spine}] }
            apb_* - pclk - presetn - rst_n - scan_en { set good [expr {$north && $x >= $channel_west && $x <= $channel_east}] }
            scan_in* - scan_out* {
                if {$name in {scan_in[17] scan_out[17]}} {
                    set good [expr {$north && $x >= $channel_west && $x <= $channel_east}]
                } elseif {[string match scan_in* $name]} {
                    set good [expr {$west && !$in_spine}]
                } else {
                    set good [expr {$east && !$in_spine}]
                }
            }
        }
        incr checked
        if {!$good} {
            incr misplaced
            if {$misplaced <= 5} { fail [format "pin %s at %.2f, %.2f um" $name $x $y] }
        }
    }
    if {$misplaced == 0} { pass "$checked pins on their interface's edge" } else { fail "$misplaced of $checked pins misplaced" }

    # Keep-outs round the lanes
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach lane $macros {
            set lane_box [$lane getBBox]
            if {[$box xMin] < [$lane_box xMax] && [$box xMax] > [$lane_box xMin] && [$box yMin] < [$lane_box yMax] && [$box yMax] > [$lane_box yMin]} {
                incr intruders
                break
            }
        }
    }
    if {$intruders == 0} { pass "no top cell over a lane" } else { fail "$intruders top cells over a lane" }
}

# SCAN
# Every scan flop lies on exactly one chain from scan_in[i] to scan_out[i], chains are within one flop of each
# other in length, no plain flop is left, and no asynchronous flop is on a chain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} { incr plain }
    if {[string match SDFH* $name]} { dict set scan_flops [$inst getName] 0 }
}
if {$plain == 0} { pass "no plain flop left" } else { fail "$plain plain flops have no scan twin" }

# Clock port of a flop, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# The chains may run through buffers and inverters that placement put on long links.
proc follow {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend readers [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach found [follow [$output getNet]] { lappend readers $found }
                }
            }
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            lappend readers [list lane $inst $bit]
        } elseif {[regexp {^DFFASR} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend readers [list synchronizer $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend readers [list port $bterm] }
    }
    return $readers
}

set chains [dict get $limit chains]
set lane_visits {}
set chain_flops {}
set lengths {}
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or open"; incr broken; continue }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {1} {
        set next [follow $net]
        set flops [lmap item $next { expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]} }]
        set lanes [lmap item $next { expr {[lindex $item 0] eq "lane" ? $item : [continue]} }]
        if {[llength $lanes] == 1 && [llength $flops] == 0} {
            lassign [lindex $lanes 0] kind inst bit
            dict lappend lane_visits $chain [$inst getName]
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            if {$net eq "NULL"} { fail "chain $chain stops in [$inst getName]"; incr broken; break }
            continue
        }
        set ports [lmap item $next { expr {[lindex $item 0] eq "port" ? [[lindex $item 1] getName] : [continue]} }]
        if {[llength [lmap item $next { expr {[lindex $item 0] eq "synchronizer" ? 1 : [continue]} }]]} {
            fail "chain $chain runs into a synchronizer"; incr broken; break
        }
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set inst [lindex $flops 0]
            if {![dict exists $scan_flops [$inst getName]]} { fail "chain $chain meets [$inst getName], no scan flop"; incr broken; break }
            if {[dict get $scan_flops [$inst getName]]} { fail "chain $chain meets [$inst getName] a second time"; incr broken; break }
            dict set scan_flops [$inst getName] 1
            dict lappend chain_flops $chain $inst
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { fail "chain $chain stops at [$inst getName]"; incr broken; break }
            continue
        }
        if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
            set ended [lindex $ports 0]
            break
        }
        set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
        fail "chain $chain forks or stops after $length flops at [$net getName] (flops [llength $flops], ports $ports, readers $readers)"
        incr broken
        break
    }
    if {$ended ne ""} { lappend lengths $length }
}
if {$design eq "fhgw_top"} {
    set threaded 0
    for {set chain 0} {$chain < 16} {incr chain} {
        if {[dict exists $lane_visits $chain] && [llength [dict get $lane_visits $chain]] == 4} { incr threaded }
    }
    if {$threaded == 16} { pass "chains 0 to 15 each thread four lanes" } else { fail "$threaded of chains 0 to 15 thread four lanes" }
    set lengths [lreplace $lengths 0 15]
    set chains 2

    # A chain never mixes clocks: chain 16 is clocked from clk and chain 17 from pclk.
    foreach chain {16 17} port {clk pclk} {
        set strangers 0
        foreach inst [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}] {
            if {[clock_port [$inst findITerm CLK]] ne $port} { incr strangers }
        }
        if {$strangers == 0} { pass "chain $chain holds $port flops alone" } else { fail "chain $chain holds $strangers flops of another clock" }
    }
}
set unchained [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
# The top's two own chains follow the clock domains, so only the lane's chains are held to equal lengths.
set balanced [expr {[llength $lengths] && ($design eq "fhgw_top" || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1)}]
if {$broken == 0 && [llength $lengths] == $chains && $unchained == 0 && $balanced} {
    pass "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [dict size $scan_flops] scan flops"
} else {
    fail "chains: [llength $lengths] of $chains complete, lengths $lengths, $unchained scan flops on no chain"
}

# Scan enable reaches every scan flop and clock gate, through buffers alone
set enable_net [[$block findBTerm scan_en] getNet]
set reached 0
set pending [list $enable_net]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] || [string match ICG* $master]) && $pin eq "SE"} { incr reached; continue }
        if {[[$inst getMaster] isBlock] && $pin eq "scan_en"} { incr reached; continue }
        if {[regexp {^(BUF|HB)} $master] && ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}
set enables 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} { incr enables }
}
if {$reached == $enables} { pass "scan_en reaches all $enables scan flops and clock gates" } else { fail "scan_en reaches $reached of $enables scan flops and clock gates" }

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
