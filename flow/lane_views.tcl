set build $::env(BUILD)
set corner $::env(CORNER)
source flow/read_libraries.tcl
read_db $build/3_3_place.odb

# The views leave out the input driver, which the top's own cells replace.
set ::lane_abstract 1
read_sdc constraints/fhgw_lane.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fhgw_lane_$corner $build/fhgw_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/fhgw_lane.lef
    write_verilog $build/fhgw_lane_place.v
}

# Logic power at the typical corner, for the top's drop estimate; the memories' share is counted there.
if {$corner eq "TT"} {
    set_power_activity -input -activity 0.1
    with_output_to_variable text { report_power }
    set file [open $build/fhgw_lane_power.txt w]
    puts $file $text
    close $file
}
