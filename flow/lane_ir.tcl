set build $::env(BUILD)
source flow/read_libraries.tcl
source flow/power.tcl
read_db $build/1_floorplan.odb
read_sdc constraints/fhgw_lane.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEMORY POWER
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $memory_power $master]
    }
}

# DROP ON EACH RAIL
# The lane is fed only at its M5 supply pins, where the top's M8 straps come down.
set limit_pct 0.5
set report [open $build/1_floorplan_ir.rpt w]
set worst 0.0
foreach net_name {VDD VSS} {
    set sources $build/1_floorplan_${net_name}.vsrc
    set file [open $sources w]
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    foreach bpin [[[$block findNet $net_name] get1stBTerm] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}] $volts]
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/1_floorplan_${net_name}_voltage.csv
    set drop 0.0
    set csv [open $build/1_floorplan_${net_name}_voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        if {![string is double -strict $value]} continue
        set drop [expr {max($drop, abs($value - $volts))}]
    }
    close $csv
    set pct [expr {100.0 * $drop / $supply_volts}]
    set worst [expr {max($worst, $pct)}]
    puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" $net_name [expr {1000 * $drop}] $pct $supply_volts $limit_pct]
}
close $report
puts [read [open $build/1_floorplan_ir.rpt]]
if {$worst > $limit_pct} { error "floorplan drop of [format %.3f $worst]% exceeds the lane's share of $limit_pct%" }
