set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_libraries.tcl
read_db $build/3_2_scan_stitch.odb
read_sdc constraints/$design.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

# FENCES
# The fences of the floorplan have set the units' places in global placement. They are dropped here so that
# repair buffers, and later the clock tree and hold buffers, can stand beside the memories' pins.
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

# SCAN ENABLE TREE
# The functional mode holds scan_en at 0, so its net is buffered for fan-out here rather than for timing.
set_max_fanout 24 [current_design]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, as sign-off asks. A chain's last flop also feeds logic, so
# a scan output needs one too.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
    }
}
# Setup repair would otherwise take some of them out again.
set_dont_touch [get_cells $port_buffers]
puts "Port buffers: [llength $port_buffers] kept"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/3_3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/3_3_place_hold.rpt
set summary [open $build/3_3_place_summary.rpt w]
puts $summary "wns [sta::worst_slack -max]"
puts $summary "tns [sta::total_negative_slack -max]"
close $summary
report_design_area

write_db $build/3_3_place.odb
write_def $build/3_3_place.def
