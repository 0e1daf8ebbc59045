set build $::env(BUILD)
set corner $::env(CORNER)
set out $::env(VIEWS)
source flow/read_libraries.tcl
read_db $build/6_final.odb

# The views leave out the input driver, which the chip's own cells replace.
set ::top_abstract 1
set ::clock_tree_built 1
read_sdc constraints/fhgw_top.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/6_final.spef

set name [string tolower $corner]
write_timing_model -library_name fhgw_top_$name $out/fhgw_top_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/fhgw_top.lef
}
