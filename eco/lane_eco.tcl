set build $::env(BUILD)
set frozen $::env(FROZEN)
source flow/read_corners.tcl
read_db $frozen/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl
source flow/extraction.tcl
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set frozen_cells {}
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# NETLIST EDITS
# The edit list names new nets (new:), frozen nets by a pin on them (old:INSTANCE/PIN) and constants (tie:).
source $build/edits.tcl
set eco_cells {}

foreach name $eco_nets { odb::dbNet_create $block $name }

set ties {}
proc eco_net {word} {
    global block db ties eco_cells
    if {[string match new:* $word]} {
        set net [$block findNet [string range $word 4 end]]
    } elseif {[string match old:* $word]} {
        set slash [string last / $word]
        set inst [$block findInst [string range $word 4 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "no frozen cell for $word" }
        set net [[$inst findITerm [string range $word [expr {$slash + 1}] end]] getNet]
    } elseif {$word in {tie:0 tie:1}} {
        if {![dict exists $ties $word]} {
            set master [expr {$word eq "tie:0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
            set pin [expr {$word eq "tie:0" ? "L" : "H"}]
            set name "eco_[string map {: _} $word]"
            set tie [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            odb::dbITerm_connect [$tie findITerm $pin] $net
            lappend eco_cells $tie
            dict set ties $word $net
        }
        set net [dict get $ties $word]
    } else {
        error "edit word $word is not understood"
    }
    if {$net eq "NULL"} { error "no net for $word" }
    return $net
}

proc eco_connect {inst pins} {
    foreach {pin word} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set net [eco_net $word]
        odb::dbITerm_connect $iterm $net
    }
}

foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name of $master" }
    eco_connect $inst $pins
    lappend eco_cells $inst
}

set eco_flop_cells {}
set flop_clocks {}
foreach flop $eco_flops {
    lassign $flop name master clock pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name of $master" }
    eco_connect $inst $pins
    lappend eco_cells $inst
    lappend eco_flop_cells $inst
    dict lappend flop_clocks $clock $inst
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin word
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no frozen cell $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { odb::dbITerm_disconnect $iterm }
    set net [eco_net $word]
    odb::dbITerm_connect $iterm $net
}

foreach name $eco_removed {
    odb::dbInst_destroy [$block findInst $name]
}
puts "Edits: [llength $eco_gates] gates and [llength $eco_flops] flops added, [llength $eco_endpoints] frozen pins\
    moved, [llength $eco_removed] registers removed"

set eco_names [lmap inst $eco_cells { $inst getName }]

# DEAD GATES
# Logic that drives nothing is removed, round after round, so that the replaced cones go.
proc sweep_dead {} {
    global block
    set swept 0
    set dead_nets 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
            set drives 0
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set drives 1 }
            }
            if {$outputs && !$drives} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            incr swept
            foreach net $nets {
                if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                    incr dead_nets
                }
            }
        }
    }
    puts "Dead logic: $swept cells and $dead_nets nets removed"
}
sweep_dead

# RESERVE
# The hard blockage that kept the reserve free goes, and it becomes a fence for the new cells.
set reserve ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    if {$reserve ne ""} { error "more than one hard blockage; the reserve is not found" }
    set box [$blockage getBBox]
    set reserve [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
if {$reserve eq ""} { error "no hard blockage for the reserve" }
lassign $reserve reserve_x0 reserve_y0 reserve_x1 reserve_y1
puts [format "Reserve: %.3f %.3f to %.3f %.3f um" [expr {$reserve_x0 / double($dbu)}] [expr {$reserve_y0 / double($dbu)}] \
    [expr {$reserve_x1 / double($dbu)}] [expr {$reserve_y1 / double($dbu)}]]

# TAPS
# Each row keeps the floorplan's step between taps. A row whose taps on both sides of the reserve stand more than a
# step apart gets the missing ones, in the orientation of the row's other taps.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set rows_taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend rows_taps $y [list $x [$inst getOrient]]
}
set step ""
dict for {y taps} $rows_taps {
    if {$y + [$tap_master getHeight] <= $reserve_y0 || $y >= $reserve_y1} continue
    set xs [lsort -integer [lmap tap $taps {lindex $tap 0}]]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {$a < $reserve_x0 && $b >= $reserve_x1 && ($step eq "" || $b - $a < $step)} { set step [expr {$b - $a}] }
    }
}
if {$step eq ""} { error "no row has taps on both sides of the reserve" }
set added_taps 0
dict for {y taps} $rows_taps {
    if {$y + [$tap_master getHeight] <= $reserve_y0 || $y >= $reserve_y1} continue
    set west ""
    set east ""
    foreach tap $taps {
        lassign $tap x orient
        if {$x < $reserve_x0 && ($west eq "" || $x > [lindex $west 0])} { set west $tap }
        if {$x >= $reserve_x1 && ($east eq "" || $x < [lindex $east 0])} { set east $tap }
    }
    if {$west eq "" || $east eq ""} continue
    if {[lindex $east 0] - [lindex $west 0] < 1.5 * $step} continue
    for {set x [expr {[lindex $west 0] + $step}]} {$x + [$tap_master getWidth] <= [lindex $east 0]} {incr x $step} {
        if {$x < $reserve_x0 || $x + [$tap_master getWidth] > $reserve_x1} continue
        set tap [odb::dbInst_create $block $tap_master "eco_tap_[incr added_taps]"]
        $tap setOrient [lindex $west 1]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
    }
}
puts "Reserve taps: $added_taps added, [expr {$step / double($dbu)}] um apart along a row"

# PLACEMENT
# Every frozen cell is locked, so that placement and legalization move the new ones alone. The new unit is fenced
# into the reserve, and the rest of the change is placed beside the frozen cells that it joins.
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
    }
}
set eco_cells [lmap inst $eco_names { $block findInst $inst }]
set eco_cells [lsearch -all -inline -not -exact $eco_cells NULL]
set fence [odb::dbRegion_create $block eco_reserve]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}$reserve
set middle_x [expr {($reserve_x0 + $reserve_x1) / 2}]
set middle_y [expr {($reserve_y0 + $reserve_y1) / 2}]
foreach inst $eco_cells {
    $inst setLocation $middle_x $middle_y
    $inst setPlacementStatus PLACED
}
set fenced 0
foreach name $eco_reserve_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $fence addInst $inst
    incr fenced
}
puts "Placement: [llength $eco_cells] new cells, $fenced of them fenced into the reserve"
global_placement -density 0.65 -pad_left 1 -pad_right 1

# SELECT REGISTERS
# Each copy of a registered select is moved to the centroid of the gates that it selects, and every buffer and
# inverter of its fan-out to the centroid of its own loads. Global placement leaves them between those loads and
# the next-state logic in the reserve, which has the whole cycle.
proc load_centroid {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            lassign [load_centroid [[$inst findITerm Y] getNet]] x y weight
            if {$weight == 0} continue
            $inst setLocation $x $y
        } else {
            lassign [$inst getLocation] x y
            set weight 1
        }
        incr sum_x [expr {$x * $weight}]
        incr sum_y [expr {$y * $weight}]
        incr count $weight
    }
    if {$count == 0} { return {0 0 0} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set select_registers {u_peak.measure_select* gate_job*}
foreach inst $eco_cells {
    set name [$inst getName]
    set select 0
    foreach pattern $select_registers { if {[string match $pattern $name]} { set select 1 } }
    if {!$select} continue
    lassign [$inst getLocation] before_x before_y
    lassign [load_centroid [[$inst findITerm QN] getNet]] x y loads
    $inst setLocation $x $y
    puts [format "Select %s: %d loads, moved from %.1f %.1f to %.1f %.1f um" $name $loads [expr {$before_x / double($dbu)}] \
        [expr {$before_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# The fence has placed the change. It is dropped so that clock, repair and hold buffers can stand where they serve.
odb::dbRegion_destroy $fence

# SCAN
# The unit's flops join the four chains that pass nearest the reserve, a quarter each, in a serpentine by rows of
# the reserve. Every other new flop joins the chain of the frozen flop nearest to it, right behind that flop. New
# flops take the scan enable of the flop that they follow.

# The next flop's scan input on a net, also behind buffers, inverters and hold cells
proc scan_input {net} {
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return $iterm }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc chain_of {block bterm_name} {
    set net [[$block findBTerm $bterm_name] getNet]
    set flops {}
    while 1 {
        set next [scan_input $net]
        if {$next eq ""} break
        lappend flops [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
    }
    return $flops
}
proc insert_after {after flops} {
    set enable [[$after findITerm SE] getNet]
    set previous [[$after findITerm QN] getNet]
    set next [scan_input $previous]
    if {$next eq ""} { error "no scan input follows [$after getName]" }
    odb::dbITerm_disconnect $next
    foreach flop $flops {
        odb::dbITerm_connect [$flop findITerm SI] $previous
        odb::dbITerm_connect [$flop findITerm SE] $enable
        set previous [[$flop findITerm QN] getNet]
    }
    odb::dbITerm_connect $next $previous
    return [$next getInst]
}

set chains [llength [get_ports scan_in*]]
set chain_flops {}
set chain_of_flop {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_of $block "scan_in\[$chain\]"]
    dict set chain_flops $chain $flops
    foreach flop [lrange $flops 0 end-1] { dict set chain_of_flop $flop $chain }
}
proc nearest_flop {x y} {
    global chain_of_flop
    set best ""
    set distance 1e18
    dict for {flop chain} $chain_of_flop {
        lassign [$flop getLocation] fx fy
        set length [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$length < $distance} { set distance $length; set best $flop }
    }
    return [list $best $distance]
}

set reserve_flops {}
set other_flops {}
set fenced_names [dict create {*}[concat {*}[lmap name $eco_reserve_cells {list $name 1}]]]
foreach flop $eco_flop_cells {
    if {[dict exists $fenced_names [$flop getName]]} { lappend reserve_flops $flop } else { lappend other_flops $flop }
}

set nearest {}
dict for {chain flops} $chain_flops {
    set best ""
    set distance 1e18
    foreach flop [lrange $flops 0 end-1] {
        lassign [$flop getLocation] x y
        set length [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$length < $distance} { set distance $length; set best $flop }
    }
    if {$best ne ""} { lappend nearest [list $chain $distance $best] }
}
set nearest [lrange [lsort -real -index 1 $nearest] 0 3]
if {[llength $nearest] < 4} { error "fewer than four chains were traced" }
set report [open $build/eco_scan.rpt w]
set added_to {}
set groups [llength $nearest]
set ordered [lsort -integer -index 2 [lmap flop $reserve_flops { list $flop {*}[$flop getLocation] }]]
set count [llength $ordered]
set start 0
foreach entry $nearest {
    lassign $entry chain distance after
    set size [expr {($count - $start) / $groups}]
    incr groups -1
    set members [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
    set rows {}
    foreach member $members { dict lappend rows [lindex $member 2] $member }
    set chain_order {}
    set east 1
    foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 1 [dict get $rows $y]]
        if {!$east} { set row [lreverse $row] }
        set east [expr {!$east}]
        foreach member $row { lappend chain_order [lindex $member 0] }
    }
    set before [insert_after $after $chain_order]
    dict incr added_to $chain [llength $chain_order]
    puts $report "chain $chain: [llength $chain_order] flops of the unit after [$after getName], before [$before getName]"
}
set behind {}
foreach flop $other_flops {
    lassign [nearest_flop {*}[$flop getLocation]] after distance
    dict lappend behind $after $flop
}
dict for {after flops} $behind {
    set chain [dict get $chain_of_flop $after]
    insert_after $after $flops
    dict incr added_to $chain [llength $flops]
    puts $report "chain $chain: [llength $flops] flops after [$after getName]"
}
dict for {chain count} $added_to {
    puts $report "chain $chain: [llength [dict get $chain_flops $chain]] frozen flops and $count new"
}

# Every scan flop must lie on a chain from its scan input to its scan output.
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_of $block "scan_in\[$chain\]"]
    incr on_chains [llength $flops]
    set net [[[lindex $flops end] findITerm QN] getNet]
    set ends 0
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    if {!$ends} { error "chain $chain does not end on scan_out\[$chain\]" }
    puts $report "chain $chain: [llength $flops] flops from scan_in to scan_out"
}
set scan_total 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total } }
if {$on_chains != $scan_total} { error "$on_chains of $scan_total scan flops lie on the chains" }
close $report
puts [read [open $build/eco_scan.rpt]]

# SCAN ENABLE OF THE UNIT
# The unit's flops get a buffer tree of their own from the scan_en port: leaves of 24 flops by rows of the reserve,
# a middle buffer for every eight leaves, and a root at the reserve's south edge, next to the frozen tree's first
# buffers. Joined to the frozen leaf of the flop that each group follows, 169 flops shared one net and reached
# 476 ps of slew at SS. The frozen tree keeps its buffers and loads.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_R]
set enable_root [odb::dbInst_create $block $enable_master eco_scan_enable_root]
set enable_root_net [odb::dbNet_create $block eco_scan_enable_root_net]
odb::dbITerm_connect [$enable_root findITerm A] $enable_port
odb::dbITerm_connect [$enable_root findITerm Y] $enable_root_net
$enable_root setLocation [expr {($reserve_x0 + $reserve_x1) / 2}] $reserve_y0
$enable_root setPlacementStatus PLACED

set ordered [lsort -integer -index 2 [lmap flop $reserve_flops { list $flop {*}[$flop getLocation] }]]
set enable_leaves {}
for {set i 0} {$i < [llength $ordered]} {incr i 24} {
    set leaf [lrange $ordered $i [expr {$i + 23}]]
    set leaf_index [llength $enable_leaves]
    set buffer [odb::dbInst_create $block $enable_master "eco_scan_enable_leaf_$leaf_index"]
    set net [odb::dbNet_create $block "eco_scan_enable_leaf_net_$leaf_index"]
    odb::dbITerm_connect [$buffer findITerm Y] $net
    set sum_x 0
    set sum_y 0
    foreach member $leaf {
        lassign $member flop x y
        set iterm [$flop findITerm SE]
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $net
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $leaf]}] [expr {$sum_y / [llength $leaf]}]
    $buffer setPlacementStatus PLACED
    lappend enable_leaves $buffer
}
for {set i 0} {$i < [llength $enable_leaves]} {incr i 8} {
    set members [lrange $enable_leaves $i [expr {$i + 7}]]
    set middle_index [expr {$i / 8}]
    set middle [odb::dbInst_create $block $enable_master "eco_scan_enable_middle_$middle_index"]
    set net [odb::dbNet_create $block "eco_scan_enable_middle_net_$middle_index"]
    odb::dbITerm_connect [$middle findITerm A] $enable_root_net
    odb::dbITerm_connect [$middle findITerm Y] $net
    set sum_x 0
    set sum_y 0
    foreach leaf $members {
        odb::dbITerm_connect [$leaf findITerm A] $net
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $middle setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $middle setPlacementStatus PLACED
}
puts "Scan enable: [llength $reserve_flops] flops of the unit on [llength $enable_leaves] leaves and\
    [expr {([llength $enable_leaves] + 7) / 8}] middle buffers of their own"
sweep_dead

# CLOCK
# The new flops of each clock join its tree at the level of its leaves. Clusters of 16 flops get a copy of the
# nearest frozen leaf buffer. Where they are many, a middle buffer drives six clusters and is fed from a frozen net of
# the tree, one middle to a net, whose arrival lets the new flops come out at the median latency of the frozen flops
# around them, which are the ones that they exchange data with. In runs L1 to L3 every middle hung on the parent of
# one leaf, whose net then carried 35 fF and clocked the unit 34 ps after the flops around the reserve.
proc clock_root {block source} {
    if {$source eq "clk"} { return [[$block findBTerm clk] getNet] }
    set gate [$block findInst $source]
    if {$gate eq "NULL"} { error "no clock gate $source" }
    return [[$gate findITerm GCLK] getNet]
}
# Leaf nets of a tree, with the number of buffers between the root and each
proc leaf_nets {net} {
    set found {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net depth
        set stack [lrange $stack 0 end-1]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops; continue }
            if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend stack [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
        if {$flops} { lappend found [list $net $depth] }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

set clock_cells {}
set leaf_count 0
set middle_count 0
set cluster_size 16
set clusters_per_middle 6
set tapped {}
estimate_parasitics -placement
proc pin_arrival {inst pin} {
    get_property [get_pins -of_objects $inst -filter "name == $pin"] arrival_max_rise
}
proc sink_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            return [pin_arrival [$iterm getInst] CLK]
        }
    }
    return ""
}
dict for {source flops} $flop_clocks {
    set root [clock_root $block $source]
    set leaves [leaf_nets $root]

    # Flops outside the reserve on a clock whose clusters serve the reserve join the frozen leaf nearest to them.
    # In a cluster ordered by rows they took a leaf buffer up to 37 um away. Leaves high in the tree, which also
    # drive buffers, are passed over: one such leaf clocked a select copy 150 ps early in run L4.
    set depths [lsort -integer [lmap leaf $leaves {lindex $leaf 1}]]
    set low_depth [expr {[lindex $depths [expr {[llength $depths] / 2}]] - 1}]
    set clustered {}
    set outside {}
    foreach flop $flops {
        if {[dict exists $fenced_names [$flop getName]]} { lappend clustered $flop } else { lappend outside $flop }
    }
    if {[llength $clustered] && [llength $outside]} {
        foreach flop $outside {
            lassign [$flop getLocation] flop_x flop_y
            set nearest ""
            set nearest_length 1e18
            foreach leaf $leaves {
                if {[lindex $leaf 1] < $low_depth} continue
                set driver [driver_of [lindex $leaf 0]]
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
                lassign [$driver getLocation] x y
                set length [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$length < $nearest_length} { set nearest_length $length; set nearest [lindex $leaf 0] }
            }
            if {$nearest eq ""} { error "clock $source has no leaf buffer for [$flop getName]" }
            odb::dbITerm_connect [$flop findITerm CLK] $nearest
            puts [format "Clock %s: %s on the frozen leaf %s, %.1f um from its buffer" $source [$flop getName] \
                [$nearest getName] [expr {$nearest_length / double($dbu)}]]
        }
        set flops $clustered
    }

    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set buffered {}
    set nearest ""
    set nearest_length 1e18
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set length [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
        if {$length < $nearest_length} { set nearest_length $length; set nearest $net }
        if {$length > 60.0 || ![string match BUF* [[$driver getMaster] getName]]} continue
        lappend buffered $driver
    }
    if {![llength $buffered]} {
        # A gate that drives its flops directly takes the new ones on the same net, and a drive that grows with
        # its load: at its frozen drive, two flops grown to ten came out 57 ps after the lane's latest.
        set leaf_driver [driver_of $nearest]
        set before [llength [$nearest getITerms]]
        foreach flop $flops { odb::dbITerm_connect [$flop findITerm CLK] $nearest }
        set growth [expr {double([llength [$nearest getITerms]] - 1) / ($before - 1)}]
        set master [$leaf_driver getMaster]
        if {$growth > 1.5 && [regexp {^ICGx1_ASAP7_75t_(R|L)$} [$master getName] -> flavour]} {
            set drive [expr {$growth > 3.5 ? 4 : ($growth > 2.5 ? 3 : 2)}]
            $leaf_driver swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_$flavour]
            $leaf_driver setPlacementStatus PLACED
        }
        puts "Clock $source: [llength $flops] new flops on [$nearest getName], beside the frozen ones, driven by\
            [[$leaf_driver getMaster] getName]"
        continue
    }
    # Latency of the frozen flops nearby, and the delay of a leaf stage there
    set arrivals {}
    set stages {}
    foreach driver $buffered {
        set arrival [sink_arrival [[$driver findITerm Y] getNet]]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        lappend stages [expr {$arrival - [pin_arrival [driver_of [[$driver findITerm A] getNet]] Y]}]
    }
    set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]

    set ordered [lsort -integer -index 2 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
    set clusters {}
    for {set i 0} {$i < [llength $ordered]} {incr i $cluster_size} {
        set cluster [lrange $ordered $i [expr {$i + $cluster_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $cluster {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        set beside ""
        set beside_length 1e18
        foreach driver $buffered {
            lassign [$driver getLocation] driver_x driver_y
            set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$length < $beside_length} { set beside_length $length; set beside $driver }
        }
        lappend clusters [list $cluster $x $y $beside]
    }

    # Nets of the tree near the new flops that drive buffers, with their drivers' arrival
    set taps {}
    set stack [list $root]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            incr buffers
            lappend stack [[[$iterm getInst] findITerm Y] getNet]
        }
        set driver [driver_of $net]
        if {!$buffers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        if {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) > 60.0} continue
        lappend taps [list $net $driver [pin_arrival $driver Y]]
    }

    set middles [expr {[llength $clusters] > $clusters_per_middle}]
    set groups {}
    if {$middles} {
        for {set i 0} {$i < [llength $clusters]} {incr i $clusters_per_middle} {
            lappend groups [lrange $clusters $i [expr {$i + $clusters_per_middle - 1}]]
        }
    } else {
        set groups [list $clusters]
    }
    foreach group $groups {
        set feed ""
        if {$middles} {
            set xs [lmap cluster $group {lindex $cluster 1}]
            set ys [lmap cluster $group {lindex $cluster 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            # The nearest free net within 20 ps of the aim, which keeps the new wire short, else within 40
            foreach window {20.0 40.0} {
                set best_length 1e18
                foreach tap $taps {
                    lassign $tap net driver arrival
                    if {[dict exists $tapped [$net getName]]} continue
                    if {abs($arrival + 2 * $stage - $target) > $window} continue
                    lassign [$driver getLocation] driver_x driver_y
                    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$length < $best_length} { set best_length $length; set feed $net; set middle_master [$driver getMaster] }
                }
                if {$feed ne ""} break
            }
            if {$feed eq ""} { error "clock $source: no free net of the tree near the new flops for a middle buffer" }
            dict set tapped [$feed getName] 1
            set middle [odb::dbInst_create $block $middle_master "eco_clock_middle_[incr middle_count]"]
            set middle_net [odb::dbNet_create $block "eco_clock_middle_net_$middle_count"]
            $middle_net setSigType CLOCK
            odb::dbITerm_connect [$middle findITerm A] $feed
            odb::dbITerm_connect [$middle findITerm Y] $middle_net
            $middle setLocation $x $y
            $middle setPlacementStatus PLACED
            lappend clock_cells $middle
        }
        foreach cluster $group {
            lassign $cluster members x y beside
            set buffer [odb::dbInst_create $block [$beside getMaster] "eco_clock_leaf_[incr leaf_count]"]
            set net [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_count"]
            $net setSigType CLOCK
            odb::dbITerm_connect [$buffer findITerm A] [expr {$middles ? $middle_net : [[$beside findITerm A] getNet]}]
            odb::dbITerm_connect [$buffer findITerm Y] $net
            foreach member $members { odb::dbITerm_connect [[lindex $member 0] findITerm CLK] $net }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend clock_cells $buffer
        }
    }
    estimate_parasitics -placement
    set new_arrivals [lsort -real [lmap flop $flops {pin_arrival $flop CLK}]]
    puts [format "Clock %s: %d new flops in %d clusters and %d middle buffers, clocked at %.1f to %.1f ps (median %.1f)\
        against a median of %.1f for the frozen flops nearby" $source [llength $flops] [llength $clusters] \
        [expr {$middles ? [llength $groups] : 0}] [lindex $new_arrivals 0] [lindex $new_arrivals end] \
        [lindex $new_arrivals [expr {[llength $new_arrivals] / 2}]] $target]
}


detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $frozen_cells [$inst getName]] 0]
    }
}

write_db $build/eco_place.odb

# GLOBAL ROUTE
# The incremental route of the changed nets never converged at the mouth of the pilot store's east strip (runs L1
# to L3), so every signal net is routed again from a fresh global route, as the frozen lane was.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -allow_congestion -congestion_report_file $build/eco_congestion_first.rpt
estimate_parasitics -global_routing
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"

# Clock arrival of the unit's flops against the frozen flops within 20 um of the reserve
set margin [expr {20 * $dbu}]
set frozen_arrivals {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![dict exists $frozen_cells [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x < $reserve_x0 - $margin || $x > $reserve_x1 + $margin || $y < $reserve_y0 - $margin || $y > $reserve_y1 + $margin} continue
    lappend frozen_arrivals [pin_arrival $inst CLK]
}
set unit_arrivals [lsort -real [lmap flop $reserve_flops {pin_arrival $flop CLK}]]
set frozen_arrivals [lsort -real $frozen_arrivals]
puts [format "Global route: the unit's flops clocked at %.1f to %.1f ps (median %.1f), the %d frozen flops around the\
    reserve at %.1f to %.1f ps (median %.1f)" [lindex $unit_arrivals 0] [lindex $unit_arrivals end] \
    [lindex $unit_arrivals [expr {[llength $unit_arrivals] / 2}]] [llength $frozen_arrivals] [lindex $frozen_arrivals 0] \
    [lindex $frozen_arrivals end] [lindex $frozen_arrivals [expr {[llength $frozen_arrivals] / 2}]]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/eco_grt_unrepaired.rpt

# REPAIR ON GLOBAL ROUTES
# The frozen global route stage's repair and margins, on the whole lane. The frozen tree is left as it is: evening it
# out first, as that stage does, sized frozen tree buffers down in run L4, whose frozen arithmetic then missed by up
# to 58 ps at sign-off, against 49 ps in run L6 without it. A repair of limits alone left the change's paths 478 ps
# short after routing (run L5), beyond the reach of the repair on extracted wires.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

proc footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_cells $name]} continue
    set before [lindex [dict get $frozen_cells $name] 1]
    set after [[$inst getMaster] getName]
    if {[footprint $before] ne [footprint $after]} {
        dict set resized $name 1
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_cells $name] && ![dict exists $resized $name]} {
        $inst setPlacementStatus [lindex [dict get $frozen_cells $name] 0]
    }
}
puts "Repair: [dict size $resized] frozen cells took another footprint"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/eco_grt_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_grt_electrical.rpt
set new_registers [get_cells [lmap flop $eco_flop_cells {$flop getName}]]
report_checks -path_delay max -from $new_registers -group_path_count 20 -format full_clock_expanded \
    > $build/eco_grt_new.rpt
report_checks -path_delay max -to $new_registers -group_path_count 20 -format full_clock_expanded \
    > $build/eco_grt_to_new.rpt
puts "Global route, repaired: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
write_db $build/eco_grt.odb

# ROUTING
# The fresh global route may end a few tracks short at the east strip's mouth, which detailed routing has
# cleared, so it is allowed to, and the markers that detailed routing leaves decide.
proc markers {file} {
    set count 0
    foreach line [split [read [open $file]] \n] { if {[string match "violation type:*" $line]} { incr count } }
    return $count
}
global_route -allow_congestion -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
set left [markers $build/eco_route_drc.rpt]

# Extraction refuses a layout with a short, and run L3 stopped there on one marker. Routing is called again on the
# routed wires while markers remain, up to twice.
for {set again 0} {$left && $again < 2} {incr again} {
    puts "Routing: $left markers left; routing again"
    detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
    set left [markers $build/eco_route_drc.rpt]
}
puts "Routing: $left markers left"
if {$left} { puts "Warning: the ECO lane is written with $left routing markers" }

# REPAIR ON EXTRACTED WIRES
# The frozen flow's repair on extracted wires, with its margins
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
set setup_margin 5
set hold_margin 10
if {[info procs repair_on_extraction] ne ""} {
    repair_on_extraction $setup_margin $hold_margin $platform/rcx_patterns.rules
} else {
    puts "Warning: no repair on extracted wires"
}

# FILL
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros

# REPORTS
set added 0
set moved 0
set kept 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    dict set present $name 1
    if {![dict exists $frozen_cells $name]} { incr added; continue }
    if {[lrange [dict get $frozen_cells $name] 2 3] ne [$inst getLocation]} { incr moved } else { incr kept }
}
set removed 0
dict for {name data} $frozen_cells {
    if {![string match FILLER* [lindex $data 1]] && ![dict exists $present $name]} { incr removed }
}
set summary [open $build/eco_summary.rpt w]
puts $summary "cells added $added"
puts $summary "frozen cells removed $removed"
puts $summary "frozen cells sized to another footprint [dict size $resized]"
puts $summary "frozen cells moved $moved"
puts $summary "frozen cells in place $kept"
puts $summary "nets routed again $rerouted"
close $summary
puts [read [open $build/eco_summary.rpt]]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
