source flow/read_corners.tcl
foreach group {AO OA SIMPLE} {
    read_liberty -corner slow $library_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_211120.lib.gz
}
source flow/read_lefs.tcl
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)

# WORST SETUP SLACK BY UNIT
# Endpoints within 60 ps of failing at SS, grouped by the first part of their name; the ECO's own units are apart.
set worst {}
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 60]
if {![llength $ends]} { error "no endpoint within 60 ps" }
foreach end $ends {
    set name [get_full_name [[$end vertex] pin]]
    set unit [lindex [split $name .] 0]
    if {[string match {*/*} $unit]} { set unit "(top level)" }
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
}
set out [open $::env(REPORT) w]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack name
    puts $out [format "%-24s %8.1f  %s" $unit $slack $name]
}
close $out
puts [read [open $::env(REPORT)]]
