# The slew aim at the slow corner keeps the registers' clock slew at the typical one well under sign-off's 60 ps.
proc balance_clock_tree {} {
    set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    unset_dont_use $clock_buffers
    repair_clock_tree -max_skew 25 -max_slew 55
    set_dont_use $clock_buffers
}
