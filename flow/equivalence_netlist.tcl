set build $::env(BUILD)
set stage $::env(STAGE)
source flow/read_libraries.tcl
read_db $build/$stage.odb

# The RTL ties the scan outputs low and the chains drive them here, so both sides leave them out. The database
# is not written back.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_verilog $::env(NETLIST)
