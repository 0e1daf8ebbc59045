set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

# REPAIR ON GLOBAL ROUTES
# Wires round the memories are much longer than placement's estimate, so the design is repaired on a first
# global route, which may still overflow.
global_route -allow_congestion -congestion_report_file $build/5_1_congestion_first.rpt
estimate_parasitics -global_routing

# The SDC is read again on the routes' parasitics, because the port budgets' reference register is chosen by the
# mean clock arrival when it is read. The parasitics are estimated again after it, because the SDC sets the port
# loads.
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The tree is evened out on the routes' parasitics before the data paths are repaired against it, where the
# router has a command for it.
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
if {[info procs balance_clock_tree] ne ""} {
    balance_clock_tree
    estimate_parasitics -global_routing
}

# HOLD BUFFERS ON THE CPRI INPUTS
# The clock tree stage pads the CPRI inputs for hold on placement's estimate of the tree, and the routed tree gave
# them about 25 ps more hold at FF than that estimate: with the capture flops set 32 ps early, 28.7 ps of hold at FF
# and 5.2 ps of setup at SS at sign-off, each picosecond of that hold paid about twice at SS. At the top, the hold
# buffers between the CPRI ports and their capture flops are taken out here, and hold is repaired again below on
# the routes' parasitics.
if {$design eq "fhgw_top"} {
    set block [ord::get_db_block]
    set cpri_hold {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^cpri[01]_(data|valid|hfs)} [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 10 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} continue
                    if {[string match hold* [$inst getName]]} { dict set cpri_hold [$inst getName] 1 }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    # remove_buffers with no names would take out every buffer, the clock tree's too.
    if {[dict size $cpri_hold] > 0} {
        puts "Removing [dict size $cpri_hold] hold buffers on the CPRI inputs"
        remove_buffers {*}[dict keys $cpri_hold]
        estimate_parasitics -global_routing
    }
}
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [expr {$design eq "fhgw_lane" ? 10 : 3}]
detailed_placement
check_placement -verbose
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {cap slew fanout} \
    > $build/5_1_grt_repair_setup.rpt

# GLOBAL ROUTE
# The repaired design is routed anew, and the run stops on any overflow, so detailed routing starts only from a
# clean global route.
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_skew > $build/5_1_grt_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/5_1_grt_hold.rpt
set summary [open $build/5_1_grt_summary.rpt w]
foreach corner {slow fast} {
    puts $summary "$corner wns [sta::worst_slack -max -corner $corner] tns [sta::total_negative_slack -max -corner $corner]\
        hold [sta::worst_slack -min -corner $corner]"
}
close $summary
report_design_area

write_db $build/5_1_grt.odb
