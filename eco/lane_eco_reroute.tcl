set build $::env(BUILD)
source flow/read_corners.tcl
source flow/read_lefs.tcl
read_def $build/eco_patched.def
source $platform/setRC.tcl
source flow/layers.tcl

# ROUTE OF A TIMING ROUND
# The nets that the round changed have no wires. The global router routes them, and the router carries the whole
# route on from the wires as they are, every wire free, as the closing stage does. Held against every other wire
# instead, a net of 30 pins whose wire crossed a new buffer could not reach one of its pins (DRT-0073). Markers that
# stay are left to the next round and the closing stage, which fails on any that it cannot clear.
set started [clock seconds]
global_route -allow_congestion -congestion_report_file $build/eco_reroute_congestion.rpt
detailed_route -output_drc $build/eco_reroute_drc.rpt -verbose 1
drt::check_drc -output_file $build/eco_reroute_check.rpt
set count [llength [regexp -all -inline {violation type:} [read [open $build/eco_reroute_check.rpt]]]]
puts [format "Round route: %d markers after %.1f min" $count [expr {([clock seconds] - $started) / 60.0}]]
write_def $build/eco_timed.def
