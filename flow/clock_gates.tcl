set build $::env(BUILD)
source flow/read_libraries.tcl
read_db $build/2_1_scan_swap.odb

set block [ord::get_db_block]

# TEST ENABLE OF THE CLOCK GATES
# Each gate must open under scan_en, or its flops would not shift.
set enable [$block findNet scan_en]
set gates 0
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    if {$net ne "NULL"} { odb::dbITerm_disconnect $pin }
    odb::dbITerm_connect $pin $enable
    incr joined
}
puts "Clock gates: $gates, of which $joined joined to scan_en here"
if {$gates == 0} { puts "Warning: the design has no clock gate" }

write_db $build/2_2_clock_gates.odb
