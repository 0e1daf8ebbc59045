set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_corners.tcl
read_db $build/6_final.odb
source $platform/setRC.tcl
source flow/extraction.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# EXTRACTION
# The kit has one set of extraction rules, so both corners take the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }

# TIMING
# The SDC is read on the extracted wires, so that the port budgets count from the mean clock arrival that sign-off
# sees, and the parasitics once more after it, because the SDC sets the port loads.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }

# REPORTS
report_clock_skew > $build/6_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt
set summary [open $build/6_final_summary.rpt w]
foreach corner {slow fast} {
    puts $summary "$corner wns [sta::worst_slack -max -corner $corner] tns [sta::total_negative_slack -max -corner $corner]\
        hold [sta::worst_slack -min -corner $corner]"
}
close $summary
puts [read [open $build/6_final_summary.rpt]]
report_design_area
