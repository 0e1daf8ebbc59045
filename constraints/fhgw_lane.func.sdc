# CORE CLOCK
create_clock -name clk -period 904 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, which is read at every corner, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The partition's views are written without the driver, which the top supplies from its own cells.
if {![info exists ::lane_abstract] || !$::lane_abstract} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# LANE BUDGET
# Every lane input enters a flop and every output leaves one, and the top owns the other 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * 904}]
set lane_inputs [get_ports -filter {direction == input && name != clk && name != scan_en}]

set_input_delay {*}$outside -max $budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
