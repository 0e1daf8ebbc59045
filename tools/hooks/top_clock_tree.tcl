# The tree's skew is bounded, which also keeps repair_timing from spending it, and it is built of buffers alone.
lappend tree_options -max_skew 25 -no_inverters
