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
set started [clock seconds]
proc elapsed {step} {
    global started
    puts [format "Time: %s at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# FROZEN STATE
# Cells with their places, the pins of every net and the shapes of every wire, so that what the ECO changes can be
# told from what it keeps. Fillers are taken out for the new cells and put back by name where no new cell stands.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    return [lsort $pins]
}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

set frozen_cells {}
set frozen_fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        lappend frozen_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    dict set frozen_cells [$inst getName] [list [$inst getPlacementStatus] [$master getName] {*}[$inst getLocation]]
}
set frozen_nets {}
set frozen_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set frozen_nets [$net getName] [net_pins $net]
    dict set frozen_wires [$net getName] [wire_shapes $net]
}
puts "Frozen: [dict size $frozen_cells] cells, [llength $frozen_fillers] fillers, [dict size $frozen_nets] nets"

# A net has changed when it is new or its pins are not the frozen ones.
proc changed_nets {} {
    global block frozen_nets
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} { lappend changed $net }
    }
    return $changed
}

# Every frozen cell stays where it stands, with its master.
proc check_frozen_cells {step} {
    global block frozen_cells
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen_cells $name]} continue
        lassign [dict get $frozen_cells $name] status master x y
        if {[[$inst getMaster] getName] ne $master} { incr resized }
        if {[list $x $y] ne [$inst getLocation]} { incr moved }
    }
    if {$moved || $resized} { error "$step: $moved frozen cells moved and $resized took another master" }
    puts "$step: every frozen cell in place with its master"
}

# Frozen cells, and the frozen nets whose pins are unchanged, are held during repair, so that it works on the
# change and the nets that it touches alone.
proc hold_frozen {hold} {
    global block frozen_cells frozen_nets
    set cells 0
    set nets 0
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]]} {
            $inst setDoNotTouch $hold
            incr cells
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $frozen_nets $name] && [dict get $frozen_nets $name] eq [net_pins $net]} {
            $net setDoNotTouch $hold
            incr nets
        }
    }
    if {$hold} { puts "Held for repair: $cells frozen cells and $nets unchanged frozen nets" }
}

# Frozen cells are locked through every legalization and get their own status back after it.
proc lock_frozen {lock} {
    global block frozen_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen_cells $name]} continue
        $inst setPlacementStatus [expr {$lock ? "LOCKED" : [lindex [dict get $frozen_cells $name] 0]}]
    }
}

# The global route of the frozen lane is kept, and only the nets that the edits touch are routed again when the
# session ends.
global_route -start_incremental
elapsed "frozen state read"

source eco/lane_eco_edits.tcl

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
# Every frozen cell is locked, so that placement and legalization move the new ones alone. The unit is fenced into
# the reserve and, where it does not fit there, into the free sites around it: the fence grows a micron a side at a
# time until the frozen cells and the unit fill at most 70% of it. The rest of the change starts at the frozen cells
# that it joins.
lock_frozen 1
set eco_cells [lmap inst $eco_names { $block findInst $inst }]
set eco_cells [lsearch -all -inline -not -exact $eco_cells NULL]
set unit_cells {}
foreach name $eco_reserve_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set unit_cells $inst 1 }
}
set unit_area 0
dict for {inst _} $unit_cells {
    set master [$inst getMaster]
    set unit_area [expr {$unit_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set fence_box $reserve
while 1 {
    lassign $fence_box x0 y0 x1 y1
    set taken 0.0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} { set taken [expr {$taken + double($width) * $height}] }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {($taken + $unit_area) / $area <= 0.70} break
    set fence_box [list [expr {max($x0 - $dbu, [$core xMin])}] [expr {max($y0 - $dbu, [$core yMin])}] \
        [expr {min($x1 + $dbu, [$core xMax])}] [expr {min($y1 + $dbu, [$core yMax])}]]
    if {$fence_box eq [list $x0 $y0 $x1 $y1]} { error "the unit does not fit in the core" }
}
set fence [odb::dbRegion_create $block eco_reserve]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence {*}$fence_box
puts [format "Placement: the unit's %.1f um2 in a fence of %.1f by %.1f um around the reserve, %.0f%% full" \
    [expr {$unit_area / $dbu / $dbu}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {100 * ($taken + $unit_area) / $area}]]

proc frozen_neighbours {inst} {
    global frozen_cells
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {![dict exists $frozen_cells [$neighbour getName]]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set middle_x [expr {($reserve_x0 + $reserve_x1) / 2}]
set middle_y [expr {($reserve_y0 + $reserve_y1) / 2}]
set fenced 0
foreach inst $eco_cells {
    set place [list $middle_x $middle_y]
    if {[dict exists $unit_cells $inst]} {
        $fence addInst $inst
        incr fenced
    } else {
        set near [frozen_neighbours $inst]
        if {$near ne ""} { set place $near }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
puts "Placement: [llength $eco_cells] new cells, $fenced of them fenced"
# New cells keep off the free sites under frozen M1 and M2 wires while they are placed, because a new cell under
# such a wire sends its net to be routed again (2,692 frozen nets in run L13). The unit's fence is left open, or it
# does not fit.
set height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
set spans {}
dict for {name shapes} $frozen_wires {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {M1 M2}} continue
        if {$x0 < $fence_x1 && $x1 > $fence_x0 && $y0 < $fence_y1 && $y1 > $fence_y0} continue
        for {set row [expr {$y0 / $height}]} {$row * $height < $y1} {incr row} { dict lappend spans $row [list $x0 $x1] }
    }
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $height}]} {$row * $height < [$box yMax]} {incr row} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
}
proc free_spans {spans cells} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged $span
        }
    }
    foreach cell $cells {
        lassign $cell c0 c1
        set left {}
        foreach span $merged {
            lassign $span s0 s1
            if {$c1 <= $s0 || $c0 >= $s1} { lappend left $span; continue }
            if {$s0 < $c0} { lappend left [list $s0 $c0] }
            if {$c1 < $s1} { lappend left [list $c1 $s1] }
        }
        set merged $left
    }
    return $merged
}
set wire_blockages {}
dict for {row list} $spans {
    set cells [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
    foreach span [free_spans $list $cells] {
        lassign $span x0 x1
        lappend wire_blockages [odb::dbBlockage_create $block $x0 [expr {$row * $height}] $x1 \
            [expr {($row + 1) * $height}]]
    }
}
puts "Placement: [llength $wire_blockages] blockages over free sites under frozen M1 and M2 wires"
global_placement -density 0.75 -pad_left 1 -pad_right 1

# PORT STAGES AND CAPTURES
# A register that drives frozen logic far from the unit stands at the centroid of its loads, and every buffer and
# inverter of its fan-out at the centroid of its own loads: the request stages for the pilot store's ports. A
# register that reads such logic stands at its driver: the capture of the store's read data. Global placement leaves
# them between the unit and the frozen logic. Held at the frozen registers that they serve during global placement
# instead (run L10), they drew the logic between into the store's strips, where routing then left 6,724 markers.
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
set load_registers {u_noise_port_west.* u_noise_port_east.* u_peak.measure_select* gate_job*}
set driver_registers {u_noise_capture.*}
proc staged_register {name} {
    global load_registers driver_registers
    foreach pattern [concat $load_registers $driver_registers] { if {[string match $pattern $name]} { return 1 } }
    return 0
}
set moved_registers 0
set moved_length 0.0
foreach inst $eco_cells {
    set name [$inst getName]
    set kind ""
    foreach pattern $load_registers { if {[string match $pattern $name]} { set kind load } }
    foreach pattern $driver_registers { if {[string match $pattern $name]} { set kind driver } }
    if {$kind eq ""} continue
    lassign [$inst getLocation] before_x before_y
    if {$kind eq "load"} {
        lassign [load_centroid [[$inst findITerm QN] getNet]] x y loads
        if {$loads == 0} continue
    } else {
        set driver ""
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
    }
    $inst setLocation $x $y
    incr moved_registers
    set moved_length [expr {$moved_length + (abs($x - $before_x) + abs($y - $before_y)) / double($dbu)}]
}
puts [format "Placement: %d port stages and captures moved to their loads or drivers, %.1f um on average" \
    $moved_registers [expr {$moved_registers ? $moved_length / $moved_registers : 0}]]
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
# The unit's flops, and apart from them its port stages and captures, get a buffer tree of their own from the
# scan_en port: leaves of 24 flops by rows, a middle buffer for every eight leaves, and a root at the reserve's south
# edge, next to the frozen tree's first buffers. Joined to the frozen leaf of the flop that each group follows, 169 flops shared one net and reached
# 476 ps of slew at SS. The frozen tree keeps its buffers and loads.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_R]
set enable_root [odb::dbInst_create $block $enable_master eco_scan_enable_root]
set enable_root_net [odb::dbNet_create $block eco_scan_enable_root_net]
odb::dbITerm_connect [$enable_root findITerm A] $enable_port
odb::dbITerm_connect [$enable_root findITerm Y] $enable_root_net
$enable_root setLocation [expr {($reserve_x0 + $reserve_x1) / 2}] $reserve_y0
$enable_root setPlacementStatus PLACED

set staged_flops {}
foreach flop $other_flops { if {[staged_register [$flop getName]]} { lappend staged_flops $flop } }
set enable_leaves {}
foreach enable_group [list $reserve_flops $staged_flops] {
    set ordered [lsort -integer -index 2 [lmap flop $enable_group { list $flop {*}[$flop getLocation] }]]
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
puts "Scan enable: [llength $reserve_flops] flops of the unit and [llength $staged_flops] port stages and captures on\
    [llength $enable_leaves] leaves and [expr {([llength $enable_leaves] + 7) / 8}] middle buffers of their own"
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
set gate_count 0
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
# The port stages and captures form clusters of their own beside the pilot store.
set clock_groups {}
dict for {source flops} $flop_clocks {
    set staged {}
    set rest {}
    foreach flop $flops {
        if {[staged_register [$flop getName]]} { lappend staged $flop } else { lappend rest $flop }
    }
    if {[llength $rest]} { lappend clock_groups [list $source $rest] }
    if {[llength $staged]} { lappend clock_groups [list $source $staged] }
}
foreach group $clock_groups {
    lassign $group source flops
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
        # A clock gate that drives its flops directly gets a copy for the new ones, on the same inputs and beside
        # them. The frozen gate keeps its drive and load: on it, two flops grown to ten came out 57 ps after the
        # lane's latest (run L1), and a larger drive would move it.
        set leaf_driver [driver_of $nearest]
        set master [$leaf_driver getMaster]
        if {![string match ICG* [$master getName]]} {
            foreach flop $flops { odb::dbITerm_connect [$flop findITerm CLK] $nearest }
            puts "Clock $source: [llength $flops] new flops on [$nearest getName], driven by [$master getName]"
            continue
        }
        set gate [odb::dbInst_create $block $master "eco_clock_gate_[incr gate_count]"]
        set gate_net [odb::dbNet_create $block "eco_clock_gate_net_$gate_count"]
        $gate_net setSigType CLOCK
        foreach iterm [$leaf_driver getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            odb::dbITerm_connect [$gate findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
        }
        odb::dbITerm_connect [$gate findITerm GCLK] $gate_net
        foreach flop $flops { odb::dbITerm_connect [$flop findITerm CLK] $gate_net }
        $gate setLocation $centre_x $centre_y
        $gate setPlacementStatus PLACED
        lappend clock_cells $gate
        puts "Clock $source: [llength $flops] new flops on a copy of [$leaf_driver getName] ([$master getName])"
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
check_frozen_cells "Placement"
write_db $build/eco_place.odb
elapsed "placement, scan and clock"

# LIMITS ON PLACEMENT
estimate_parasitics -placement
hold_frozen 1
repair_design
hold_frozen 0
detailed_placement
check_frozen_cells "Repair of limits"

# GLOBAL ROUTE OF THE CHANGED NETS
# Only the nets whose pins were added, removed or moved lose their wires; every other frozen wire stays.
# Frozen wires on M1 and M2 that cross a new cell, which stands where a filler stood, would keep the router from
# its pins. Those nets are routed again too.
proc covering_nets {} {
    global block frozen_cells
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        for {set row [expr {[$box yMin] / $height}]} {$row * $height < [$box yMax]} {incr row} {
            dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set covers 0
        foreach shape [wire_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ni {M1 M2 VIA12 VIA23}} continue
            for {set row [expr {$y0 / $height}]} {$row * $height < $y1 && !$covers} {incr row} {
                if {![dict exists $rows $row]} continue
                foreach box [dict get $rows $row] {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { set covers 1; break }
                }
            }
            if {$covers} break
        }
        if {$covers} { lappend nets $net }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set changed [changed_nets]
set destroyed [destroy_wires $changed]
set covering [covering_nets]
puts "Changed nets: [llength $changed], $destroyed of them with frozen wires destroyed; [destroy_wires $covering]\
    frozen nets over the pins of new cells"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
estimate_parasitics -global_routing
puts "Global route: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/eco_grt_unrepaired.rpt
elapsed "global route"

# REPAIR ON THE GLOBAL ROUTE
# The frozen flow's margins, on the new cells and the changed nets alone. Hold is repaired at both corners with the
# 10 ps that the lane keeps for the top's flat timing.
global_route -start_incremental
hold_frozen 1
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
hold_frozen 0
lock_frozen 1
detailed_placement
check_placement -verbose
lock_frozen 0
check_frozen_cells "Repair on the global route"
set changed [changed_nets]
destroy_wires $changed
set more [covering_nets]
destroy_wires $more
set covering [concat $covering $more]
puts "Repair: [llength $changed] changed nets; [llength $covering] frozen nets over the pins of new cells in all"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
puts "Global route, repaired: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/eco_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/eco_grt_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/eco_grt_electrical.rpt
write_db $build/eco_grt.odb
elapsed "repair on the global route"

foreach blockage $wire_blockages { odb::dbBlockage_destroy $blockage }

# FILL
# The frozen fillers go back by name wherever no new cell stands, and the gaps left are filled afresh.
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept_fillers 0
foreach filler $frozen_fillers {
    lassign $filler name master x y orient
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set free 0; break }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fillers
}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros
puts "Fill: $kept_fillers of [llength $frozen_fillers] frozen fillers kept"

# The patched layout, with the changed nets unrouted, for a route in a session of its own
write_db $build/eco_patched.odb
write_def $build/eco_patched.def

# REPORTS
set added 0
set moved 0
set kept 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set present $name 1
    if {![dict exists $frozen_cells $name]} { incr added; continue }
    lassign [dict get $frozen_cells $name] status before x y
    if {[$master getName] ne $before} { incr resized }
    if {[list $x $y] ne [$inst getLocation]} { incr moved } else { incr kept }
}
# The frozen cells that the ECO removes, for the except list of sign-off's frozen placement
set removed 0
set list [open $build/eco_removed.rpt w]
foreach name [lsort [dict keys $frozen_cells]] {
    if {[dict exists $present $name]} continue
    incr removed
    puts $list $name
}
close $list
set summary [open $build/eco_summary.rpt w]
puts $summary "cells added $added"
puts $summary "frozen cells removed $removed"
puts $summary "frozen cells resized $resized"
puts $summary "frozen cells moved $moved"
puts $summary "frozen cells in place $kept"
puts $summary "nets changed [llength [changed_nets]]"
close $summary
puts [read [open $build/eco_summary.rpt]]


# DETAILED ROUTE
# The router routes the changed nets around the frozen wires, which it may move to make way. Where it stops with
# markers on frozen nets, those nets lose their wires too and it routes again.
proc markers {file} {
    set count 0
    set nets {}
    if {![file exists $file]} { return {0 {}} }
    foreach line [split [read [open $file]] \n] {
        if {[string match "violation type:*" $line]} { incr count }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach word $sources { if {[regexp {^net:(.+)$} $word -> name]} { dict set nets $name 1 } }
        }
    }
    return [list $count [dict keys $nets]]
}
# The changed nets are routed here, or in a session of their own against the frozen wires held as special wires,
# whose wiring is then spliced into the patched DEF.
if {$::env(ECO_ROUTE) eq "splice"} {
    puts "Routing: the changed nets are routed in a session of their own"
    exit
}
set route_limit 1800
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1 -droute_time_limit $route_limit
lassign [markers $build/eco_route_drc.rpt] left marked
elapsed "detailed route, $left markers"
set remedy "none"
if {$left} {
    set remedy "frozen nets at the markers routed again"
    set extra {}
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [dict exists $frozen_nets $name]} { lappend extra $net }
    }
    global_route -start_incremental
    puts "Routing: $left markers on [llength $marked] nets; [destroy_wires $extra] frozen nets among them lose their wires"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1 -droute_time_limit $route_limit
    lassign [markers $build/eco_route_drc.rpt] left marked
    elapsed "second detailed route, $left markers"
}
if {$left} { puts "Warning: the ECO lane is written with $left routing markers" }

# Frozen nets whose wires the router changed
set moved_wires 0
set rerouted_changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $frozen_wires $name]} continue
    if {[dict get $frozen_nets $name] ne [net_pins $net]} { incr rerouted_changed; continue }
    if {[dict get $frozen_wires $name] ne [wire_shapes $net]} { incr moved_wires }
}
puts "Routing: $rerouted_changed frozen nets with changed pins routed again, $moved_wires unchanged frozen nets with\
    other wires"
set summary [open $build/eco_summary.rpt a]
puts $summary "routing in the session, remedy: $remedy"
puts $summary "routing markers $left"
puts $summary "frozen nets with changed pins $rerouted_changed"
puts $summary "unchanged frozen nets with other wires $moved_wires"
close $summary


write_def $build/eco_routed.def
elapsed "written"
