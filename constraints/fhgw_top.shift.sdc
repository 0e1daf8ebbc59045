# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, read at every corner, so their own delays carry 10% here as in the
# lane's constraints. They are linked only where the lanes are read from their netlists (flat timing).
set memories [get_lib_cells -quiet */fakeram_*]
if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}

# MODE
# The shift mode holds scan_en at 1.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# PORTS
# Every port gets half the shift period on the clock of the flops behind it. Chain 17 and the APB bus are on pclk.
set apb_inputs [get_ports {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite scan_in[17]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[17]}]
set core_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk pclk scan_en rst_n presetn} || [lsearch -exact [lmap p $apb_inputs {get_name $p}] $name] >= 0} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact [lmap p $apb_outputs {get_name $p}] [get_name $port]] >= 0} continue
    lappend core_outputs $port
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# rst_n and presetn clear their synchronizers asynchronously in both domains. Their paths keep a bound of one core
# period, because the synchronizers' second stages take the release on their own clocks.
set_max_delay 904 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB BRIDGE
# The held address and data, the shadow table and the request cross from pclk to clk, and are read only after the
# request has passed two synchronizer stages, so their paths are bounded to one core period.
set_max_delay 904 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the reset flags cross back from clk to pclk through two synchronizer stages, and the core's
# answer is read only after the acknowledge has passed them.
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
