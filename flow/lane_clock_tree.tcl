set build $::env(BUILD)
source flow/read_corners.tcl
read_db $build/3_3_place.odb
read_sdc constraints/fhgw_lane.func.sdc
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well before the flops that read and
# write them. Their clock pins are taken off the clock here and joined to the register tree once it stands.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memories $pin
    $pin disconnect
}
puts "Memory clock pins taken off the clock: [llength $memories]"

# TREE
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's average. The tree is
# built of SLVT buffers, which are about a sixth faster than LVT at SS and vary a little less between corners, so
# the 5% derates on the lane's insertion delay cost the top's port paths less. Their stronger drive would fill
# clusters of 25 registers, whose leaf wires run long once routed round the memories, so a cluster keeps to 16.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
set tree_options [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 16]
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
clock_tree_synthesis {*}$tree_options
report_clock_skew

# Each memory joins the nearest leaf net that carries no other memory. A memory's clock pin loads its leaf with
# about as much as 40 flops, so that leaf's buffer is made two sizes stronger.
set db [ord::get_db]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$driver eq "" || $sinks == 0} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $net [$driver getInst] {*}[[$driver getInst] getLocation]]
}
if {[llength $leaves] < [llength $memories]} { error "the tree has fewer leaf buffers than memories" }
set stronger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set taken {}
foreach pin $memories {
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 1e18
    foreach leaf $leaves {
        lassign $leaf net buffer leaf_x leaf_y
        if {[dict exists $taken [$net getName]]} continue
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} { set distance $length; set best $leaf }
    }
    lassign $best net buffer
    dict set taken [$net getName] 1
    $pin connect $net
    set size [$buffer getMaster]
    if {[dict exists $stronger [$size getName]]} { $buffer swapMaster [$db findMaster [dict get $stronger [$size getName]]] }
    puts [format "%s/clk on %s, %.1f um from its driver, now %s" [[$pin getInst] getName] [$net getName] \
        [expr {$distance / double([$block getDefUnits])}] [[$buffer getMaster] getName]]
}

# REPAIR AFTER THE TREE
# The constraints are read again so that the port budgets count from the registers' mean clock arrival. Data
# paths are repaired without SLVT cells.
set_dont_use $clock_buffers
set ::clock_tree_built 1
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_clock_skew > $build/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/4_cts_hold.rpt
set summary [open $build/4_cts_summary.rpt w]
foreach corner {slow fast} {
    puts $summary "$corner wns [sta::worst_slack -max -corner $corner] tns [sta::total_negative_slack -max -corner $corner]\
        hold [sta::worst_slack -min -corner $corner]"
}
close $summary
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
