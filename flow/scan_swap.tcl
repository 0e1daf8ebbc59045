set build $::env(BUILD)
source flow/read_libraries.tcl
read_db $build/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every plain rising-edge flop is replaced by the scan flop of the same drive and flavour, under its own
# name and in its own placement region. The reset synchronizers (DFFASRHQNx1) have no scan twin and stay out
# of the chains.
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set region [$inst getRegion]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    odb::dbInst_destroy $inst
    if {$region ne "NULL"} { $region addInst $scan }
    $scan rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { odb::dbITerm_connect [$scan findITerm $pin] $net }
    }
    odb::dbITerm_connect [$scan findITerm SE] $enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
puts "Scan flops: $swapped swapped, $left plain flops left"
if {$left} { error "$left plain flops have no scan twin" }

global_connect

write_db $build/2_1_scan_swap.odb
