# The tree's skew is bounded, which also keeps repair_timing from spending it, and it is built of buffers alone.
lappend tree_options -max_skew 25 -no_inverters
# The latency set on the CPRI capture flops' clock pins is built into the tree as skew.
lappend tree_options -latency_as_skew
