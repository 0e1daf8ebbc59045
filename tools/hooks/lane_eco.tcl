# The ECO repairs on extracted wires with the margins of the lane's detailed routing stage. Its paths through the
# new select of the peak search start far from the target, so every round that gains is routed, and rounds go on
# while they gain.
proc repair_on_extraction {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -all_gains -rounds 6 -more_rounds
}
