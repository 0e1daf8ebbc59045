if {[catch {source scripts/read_views.tcl} message]} {
    puts "FAIL write_netlist: $message"
    exit 1
}
write_verilog $::env(NETLIST)
