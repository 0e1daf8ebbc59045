# CLOCKS
create_clock -name clk -period 904 [get_ports clk]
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
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The top's views are written without the driver, which the chip supplies from its own cells.
if {![info exists ::top_abstract] || !$::top_abstract} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# CPRI
# The PCS keeps its deskew mux unregistered, so only 316 ps of the period reach the input flops.
set cpri_inputs [get_ports {cpri0_data* cpri0_valid cpri0_hfs cpri1_data* cpri1_valid cpri1_hfs}]
set cpri_outputs [get_ports {cpri0_lock cpri0_alarm cpri1_lock cpri1_alarm}]
set_input_delay {*}$core_outside -max 588 $cpri_inputs
set_input_delay {*}$core_outside -min 0 $cpri_inputs
set_output_delay {*}$core_outside -max 588 $cpri_outputs
set_output_delay {*}$core_outside -min 0 $cpri_outputs

# AXI4-STREAM
set stream_outputs [get_ports {axis_tdata* axis_tkeep* axis_tvalid axis_tlast}]
set_input_delay {*}$core_outside -max 407 [get_ports axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports axis_tready]
set_output_delay {*}$core_outside -max 407 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# The scan ports carry nothing in the functional mode, so the outside keeps a tenth of the period and the chains'
# long wires between lane columns have the rest. Chain 17 holds the APB flops.
set scan_budget 90
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[17]}]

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
