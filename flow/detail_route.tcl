set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_corners.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/layers.tcl
source flow/extraction.tcl

# DETAILED ROUTE
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1

# The SDC is read again once the wires are extracted, because the port budgets' reference register is chosen by
# the mean clock arrival when it is read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
# The router's own repair on extracted wires runs from the stage hook. The lane keeps 10 ps of hold in hand for
# the top's flat timing, and the top keeps 3 for its CPRI inputs.
set setup_margin 5
set hold_margin [expr {$design eq "fhgw_lane" ? 10 : 3}]
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
if {[info procs repair_on_extraction] ne ""} {
    repair_on_extraction $setup_margin $hold_margin $platform/rcx_patterns.rules
} else {
    puts "Warning: no repair on extracted wires"
}

# SECOND PASS AT THE TOP
# Repair moves clock arrivals, and with them the mean that chose the port budgets' reference register. At the top,
# whose CPRI ports leave a few picoseconds between setup at SS and hold at FF, the SDC is read again on the
# repaired wires and a second pass repairs what the new reference shows.
if {$design eq "fhgw_top" && [info procs repair_on_extraction] ne ""} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    read_sdc constraints/$design.func.sdc
    set_propagated_clock [all_clocks]
    repair_on_extraction $setup_margin $hold_margin $platform/rcx_patterns.rules
}

# FILL
# Every free site gets a filler, so that the wells and implants run unbroken from tap to tap. The SLVT fillers
# serve the gaps between the clock trees' SLVT buffers.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# A net that carries a port's name but not that port is renamed, so that the netlist, the SPEF and the SDC
# name the same nets.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} { $net rename "[regsub -all {[][]} [$bterm getName] _]inner" }
}

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
