set build $::env(BUILD)
set corner $::env(CORNER)
set stage $::env(STAGE)
set out $::env(VIEWS)
source flow/read_libraries.tcl
read_db $build/$stage.odb

# The views leave out the input driver, which the top's own cells replace.
set ::lane_abstract 1
if {$stage eq "6_final"} { set ::clock_tree_built 1 }
read_sdc constraints/fhgw_lane.func.sdc
source $platform/setRC.tcl

# The routed lane is timed on its extracted wires.
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

set name [string tolower $corner]
write_timing_model -library_name fhgw_lane_$name $out/fhgw_lane_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/fhgw_lane.lef
}

# Logic power at the typical corner, for the top's drop estimate; the memories' share is counted there.
if {$corner eq "TT"} {
    set_power_activity -input -activity 0.1
    with_output_to_variable text { report_power }
    set file [open $out/fhgw_lane_power.txt w]
    puts $file $text
    close $file
}
