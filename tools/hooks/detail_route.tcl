# Each round of repair is routed and extracted again, and rounds that lose are undone. The top prices every net
# exactly and routes a round for any gain: its CPRI ports leave a window of a few picoseconds between setup at SS
# and hold at FF, smaller than the selective extraction's error, and its last rounds end on narrow misses.
proc repair_on_extraction {setup_margin hold_margin rules} {
    set extract_args [list -ext_model_file $rules]
    set options {}
    if {$::env(DESIGN) eq "fhgw_top"} {
        lappend extract_args -exact
        lappend options -all_gains
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args {*}$options
}
