set build $::env(BUILD)
source flow/read_corners.tcl
read_db $::env(FROZEN)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

source eco/lane_eco_edits.tcl

# EDITED NETLIST
# The frozen netlist with the copied cones and without the dead gates stands for synthesis in sign-off's
# equivalence, so that it compares like structures. The new flops are clocked from their roots and take scan_en,
# which sign-off holds at 0, at their scan enables; the chains come with the layout. An open scan enable was taken as
# free and failed all 1,798 new registers (run T1).
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $eco_flops {
    lassign $flop name master source
    if {$source eq "clk"} {
        set root [[$block findBTerm clk] getNet]
    } else {
        set root [[[$block findInst $source] findITerm GCLK] getNet]
    }
    odb::dbITerm_connect [[$block findInst $name] findITerm CLK] $root
    odb::dbITerm_connect [[$block findInst $name] findITerm SE] $scan_enable
}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/eco_edit.v
