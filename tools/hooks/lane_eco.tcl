# The ECO repairs on extracted wires with the margins of the lane's detailed routing stage. Its paths through the
# new select of the peak search start far from the target, so every round that gains is routed, and rounds go on
# while they gain.
proc repair_on_extraction {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -all_gains -rounds 6 -more_rounds
}

# The ECO routes every wire anew, so the tree is evened out on its global routes as in the frozen lane's global
# route stage, with the same aims.
proc balance_clock_tree {} {
    set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    unset_dont_use $clock_buffers
    repair_clock_tree -max_skew 25 -max_slew 55
    set_dont_use $clock_buffers
}
