set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_libraries.tcl
read_db $build/3_1_place_global.odb

set block [ord::get_db_block]

# CHAINS BY LOCATION
# The flops are cut into as many vertical slices as there are chains, in the order of the chains' scan_in
# pins along the edge. Each chain climbs the west half of its slice and comes down the east half, so it
# starts and ends near the pins.
set chains [llength [get_ports scan_in*]]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} { error "$total scan flops for $chains chains" }

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    lappend order [list $chain $x]
}
set order [lsort -integer -index 1 $order]

proc disconnect_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return $bterm }
    $bterm disconnect
    # Drop what drove the constant on the port, if nothing else reads it.
    if {[llength [$net getITerms]] > 0 && [llength [$net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
        if {$readers == 0} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[llength [$inst getITerms]] <= 4 && [string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    return $bterm
}

set report [open $build/scan_chains.rpt w]
set start 0
set slice 0
foreach entry $order {
    set chain [lindex $entry 0]
    set count [expr {($total - $start) / ($chains - $slice)}]
    set members [lrange $flops $start [expr {$start + $count - 1}]]
    set start [expr {$start + $count}]
    incr slice

    # The flops of a memory strip follow one another, so that a chain passes the strip's mouth only twice.
    set fenced {}
    set free {}
    foreach member $members {
        set region [[lindex $member 0] getRegion]
        if {$region ne "NULL" && [string match strip_* [$region getName]]} {
            dict lappend fenced [$region getName] $member
        } else {
            lappend free $member
        }
    }
    set half [expr {[llength $free] / 2}]
    set up [lsort -integer -index 2 [lrange $free 0 [expr {$half - 1}]]]
    foreach region [lsort [dict keys $fenced]] {
        lappend up {*}[lsort -integer -index 2 [dict get $fenced $region]]
    }
    set down [lsort -integer -decreasing -index 2 [lrange $free $half end]]

    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set previous $in_net
    foreach member [concat $up $down] {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { odb::dbITerm_disconnect $si }
        odb::dbITerm_connect $si $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            odb::dbITerm_connect $output $previous
        }
    }
    set out_bterm [disconnect_port $block "scan_out\[$chain\]"]
    $out_bterm connect $previous
    set order [concat $up $down]
    puts $report "chain $chain [llength $members] flops, first [[lindex $order 0 0] getName], last [[lindex $order end 0] getName]"
}
close $report
puts [read [open $build/scan_chains.rpt]]

write_db $build/3_2_scan_stitch.odb
