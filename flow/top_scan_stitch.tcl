set build $::env(BUILD)
source flow/read_libraries.tcl
read_db $build/3_1_place_global.odb

set block [ord::get_db_block]

# CHAINS
# Chains 0 to 7 thread the same chain of lanes 0 to 3, and chains 8 to 15 that of lanes 4 to 7. Where the RTL
# already threads them, they are left as they are. Chain 16 holds the top's core flops and chain 17 its APB
# flops, each ordered west to east along the spine.
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fhgw_lane"} { lappend names [$inst getName] }
}
set lanes [lmap name [lsort -dictionary $names] { $block findInst $name }]
if {[llength $lanes] != 8} { error "found [llength $lanes] lanes, expected 8" }

# Clock domain of a flop, traced back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# The port or pin that drives a net, looking back through buffers that placement put in
proc source_of {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { odb::dbITerm_disconnect $iterm }
    odb::dbITerm_connect $iterm $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# An output port that the RTL tied off is freed, and its tie cell goes if nothing else reads it.
proc free_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { return $bterm }
    $bterm disconnect
    set readers 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    return $bterm
}

set report [open $build/scan_chains.rpt w]
set links 0
foreach row {0 1} {
    set row_lanes [lrange $lanes [expr {4 * $row}] [expr {4 * $row + 3}]]
    for {set lane_chain 0} {$lane_chain < 8} {incr lane_chain} {
        set chain [expr {8 * $row + $lane_chain}]
        set threaded [[lindex $row_lanes 0] findITerm "scan_in\[$lane_chain\]"]
        if {[$threaded getNet] ne "NULL" && [source_of [$threaded getNet]] eq "scan_in\[$chain\]"} {
            puts $report "chain $chain threaded in the RTL"
            continue
        }
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach lane $row_lanes {
            connect_pin [$lane findITerm "scan_in\[$lane_chain\]"] $previous
            set output [$lane findITerm "scan_out\[$lane_chain\]"]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$lane getName]_$lane_chain"]
                odb::dbITerm_connect $output $previous
            }
            incr links
        }
        [free_output $block "scan_out\[$chain\]"] connect $previous
        puts $report "chain $chain through [join [lmap lane $row_lanes {$lane getName}] {, }] chain $lane_chain"
    }
}

# The top's own flops. A chain must not end on a synchronizer's first stage, whose output would then be timed
# into the next chain's logic, so such a flop is moved off the end.
set synchronizer_first_stage {*.first*}
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
foreach chain {16 17} port {clk pclk} {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    if {![llength $flops]} { error "no $port flops for chain $chain" }
    while {[string match $synchronizer_first_stage [[lindex $flops end 0] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        connect_pin [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            odb::dbITerm_connect $output $previous
        }
    }
    [free_output $block "scan_out\[$chain\]"] connect $previous
    puts $report "chain $chain: [llength $flops] $port flops, last [[lindex $flops end 0] getName]"
}
close $report
puts [read [open $build/scan_chains.rpt]]

# Tie cells left without a reader
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

write_db $build/3_2_scan_stitch.odb
