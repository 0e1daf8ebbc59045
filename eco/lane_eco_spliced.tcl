set build $::env(BUILD)
source flow/read_lefs.tcl
read_def $build/6_final.def
source flow/checks.tcl
check_placement -verbose
check_supplies
check_macros

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL}
write_db $build/6_final.odb
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
