set build $::env(BUILD)
source flow/read_corners.tcl
read_db $build/3_3_place.odb
read_sdc constraints/fhgw_top.func.sdc
source $platform/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

# TREE
# The lanes' views carry their own insertion delay (the clock tree path of the routed lane), so the tree reaches
# each lane's clock pin that much earlier than the spine's flops, and lane port flops and spine flops see one edge.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_options [list -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L]
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
clock_tree_synthesis {*}$tree_options
report_clock_skew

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
