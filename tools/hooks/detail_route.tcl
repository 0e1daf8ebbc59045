# Each round of repair is routed and extracted again, and rounds that lose are undone.
proc repair_on_extraction {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
