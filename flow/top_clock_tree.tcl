set build $::env(BUILD)
source flow/read_corners.tcl
read_db $build/3_3_place.odb
read_sdc constraints/fhgw_top.func.sdc
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

# CPRI CAPTURE FLOPS
# The CPRI inputs' budget counts from the registers' mean clock arrival, and the 5% derates on both sides of that
# reference leave a window of a few picoseconds between setup at SS and hold at FF. Hold delay on the data
# path costs about twice as much at SS as it gains at FF, a clock path about one and a half times, so the flops
# that take the CPRI words are clocked early, which spares most of their hold buffers. The tree builds the latency
# in steps of its levels: 28 ps set here gave 29 to 33 ps at SS on the routed layout, 32 ps gave 37 to 43 and 35 ps
# gave 40 to 48, over the 45 ps by which port registers may lie from the mean. Their hold buffers are placed again
# at global route (flow/global_route.tcl).
# The flops are found from the ports forward, through at most three gates.
set block [ord::get_db_block]
set capture {}
foreach bterm [$block getBTerms] {
    if {![regexp {^cpri[01]_(data|valid|hfs)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    dict set capture [$inst getName] 1
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
}
if {[dict size $capture] != 132} { error "found [dict size $capture] CPRI capture flops, expected 132" }
set cpri_capture [lmap name [dict keys $capture] { get_pins "$name/CLK" }]
set_clock_latency -28 $cpri_capture

# TREE
# The lanes' views carry their own insertion delay (the clock tree path of the routed lane), so the tree reaches
# each lane's clock pin that much earlier than the spine's flops, and lane port flops and spine flops see one edge.
# The tree is built of SLVT buffers, as in the lane, and the CPRI capture flops' latency is built as skew.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
set tree_options [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL]
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
clock_tree_synthesis {*}$tree_options
report_clock_skew
set_dont_use $clock_buffers

# REPAIR AFTER THE TREE
# The constraints are read again so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/fhgw_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
# Hold margin is kept small at the top: every picosecond of padding on the CPRI inputs at the fast corner costs
# about three at the slow one, where those inputs have only 316 ps.
repair_timing -hold -hold_margin 3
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
