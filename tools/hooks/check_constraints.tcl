# The run ends on the clock and timing checks alone: hold and pulse width wait for the clock tree.
check_run {clocked timed}
