set build $::env(BUILD)
source flow/read_libraries.tcl
source flow/power.tcl
read_db $build/1_floorplan.odb
read_sdc constraints/fhgw_top.func.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the values that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LANE POWER
# Each lane draws its memories' power and the logic power of its own placed design at the typical corner.
set lane_power 0.0
dict for {master watts} $memory_power {
    set count [expr {$master eq "fakeram_256x128" ? 10 : 2}]
    set lane_power [expr {$lane_power + $count * $watts}]
}
set text [read [open $::env(LANE_POWER)]]
foreach group {Sequential Combinational Clock} {
    if {![regexp "$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} { error "no $group power in $::env(LANE_POWER)" }
    set lane_power [expr {$lane_power + $watts}]
}
puts [format "Lane power for the estimate: %.1f mW" [expr {1000 * $lane_power}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fhgw_lane"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
    }
}

# BUMPS
# Pads of 16 um stand on each rail's M9 straps every 50 um. Their rows are symmetric about the spine's centre
# line like the M8 straps, VSS rows on it and VDD rows half a pitch off, so both lane rows are fed alike.
# Each pad feeds its strap at five points along its length.
set upper_bottom 1e9
set lower_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fhgw_lane"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
set spine_centre [expr {($upper_bottom + $lower_top) / 2.0 / $dbu}]
set bump_pitch 50.0
set pad_size 16.0
set limit_pct 2.0
set report [open $build/1_floorplan_ir.rpt w]
set worst 0.0
foreach net_name {VDD VSS} row_offset {25.0 0.0} {
    set first_row [expr {fmod($spine_centre + $row_offset, $bump_pitch)}]
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set sources $build/1_floorplan_${net_name}.vsrc
    set file [open $sources w]
    set points 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {[$box getDX] / double($dbu)}]
            set low [expr {[$box yMin] / double($dbu)}]
            set high [expr {[$box yMax] / double($dbu)}]
            for {set row $first_row} {$row - $pad_size / 2 <= $high} {set row [expr {$row + $bump_pitch}]} {
                foreach step {-8 -4 0 4 8} {
                    set y [expr {$row + $step}]
                    if {$y < $low || $y > $high} continue
                    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                    incr points
                }
            }
        }
    }
    close $file
    if {$points == 0} { error "no bump points on $net_name" }

    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/1_floorplan_${net_name}_voltage.csv
    set drop 0.0
    set csv [open $build/1_floorplan_${net_name}_voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} continue
        set drop [expr {max($drop, abs($value - $volts))}]
    }
    close $csv
    set pct [expr {100.0 * $drop / $supply_volts}]
    set worst [expr {max($worst, $pct)}]
    puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%), %d source points" \
        $net_name [expr {1000 * $drop}] $pct $supply_volts $limit_pct $points]
}
close $report
puts [read [open $build/1_floorplan_ir.rpt]]
if {$worst > $limit_pct} { error "floorplan drop of [format %.3f $worst]% exceeds the top's share of $limit_pct%" }
