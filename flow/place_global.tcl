set build $::env(BUILD)
set design $::env(DESIGN)
source flow/read_libraries.tcl
read_db $build/2_2_clock_gates.odb
read_sdc constraints/$design.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

source flow/layers.tcl
source flow/cells.tcl
source flow/checks.tcl

check_macros
check_supplies

# GLOBAL PLACEMENT
# The lane's placement also follows routability, because timing alone packed the data-store strips' registers at
# the strips' south ends, and the wires up to the memories' northern pins overflowed the strips.
set options [list -timing_driven -density 0.60 -pad_left 1 -pad_right 1]
if {$design eq "fhgw_lane"} { lappend options -routability_driven }
global_placement {*}$options

write_db $build/3_1_place_global.odb
