set build $::env(BUILD)
set calls [expr {[info exists ::env(CLOSE_CALLS)] ? $::env(CLOSE_CALLS) : 6}]
source flow/read_corners.tcl
source flow/read_lefs.tcl
read_def $::env(ROUTED_DEF)
source $platform/setRC.tcl
source flow/layers.tcl

set started [clock seconds]
proc markers {} {
    global build
    drt::check_drc -output_file $build/eco_close_check.rpt
    return [llength [regexp -all -inline {violation type:} [read [open $build/eco_close_check.rpt]]]]
}

# CLOSING
# The route of the last timing round can leave a few markers. Here every wire is free, and the router goes on from
# the wires as they are until the checker finds no marker.
set count [markers]
puts "Closing: $count markers before routing"
for {set call 1} {$count && $call <= $calls} {incr call} {
    detailed_route -output_drc $build/eco_close_drc.rpt -verbose 1
    set count [markers]
    puts [format "Closing: %d markers after call %d, %.1f min" $count $call [expr {([clock seconds] - $started) / 60.0}]]
}
if {$count} {
    puts "Error: $count markers stay after $calls calls of the router ($build/eco_close_check.rpt)"
    exit 1
}
write_def $build/eco_closed.def
