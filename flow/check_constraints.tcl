set build $::env(BUILD)
set design $::env(DESIGN)
set mode $::env(MODE)
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
source flow/read_libraries.tcl
read_db $build/3_2_scan_stitch.odb
read_sdc constraints/$design.$mode.sdc

# Every endpoint is constrained and every register is clocked, in each mode.
with_output_to_variable report { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
set report [string trim $report]
set file [open $build/constraints_$mode.rpt w]
puts $file $report
close $file
if {$report ne ""} {
    puts $report
    error "the $mode constraints leave timing open"
}
puts "Constraints of $mode: every endpoint constrained"
