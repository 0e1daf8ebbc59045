# The slew aim at the slow corner keeps the registers' clock slew at the typical one well under sign-off's 60 ps.
proc balance_clock_tree {} {
    repair_clock_tree -max_skew 25 -max_slew 55
}
