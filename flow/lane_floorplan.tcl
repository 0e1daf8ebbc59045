set build $::env(BUILD)
source flow/read_libraries.tcl
source flow/read_lefs.tcl
source flow/power.tcl

read_verilog $build/synth.v
link_design fhgw_lane
read_sdc constraints/fhgw_lane.func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The square is sized at 54% over macros and cells, counting the scan flops that replace plain ones next.
set utilization 0.54
set row_height 0.27
set core_margin 2.16
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set grown [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        set cell_area [expr {$cell_area + $grown}]
    }
}

set pair_gap 12.0
set wide_memory [$db findMaster fakeram_256x128]
set memory_width [expr {[$wide_memory getWidth] / double($dbu)}]
set memory_height [expr {[$wide_memory getHeight] / double($dbu)}]
set pair_width [expr {2 * $memory_width + $pair_gap}]
set core_side [expr {sqrt(($macro_area + $cell_area) / $utilization)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
if {$core_side < 4 * $pair_width + 3.0} {
    puts "Warning: outline of [format %.2f $core_side] um is too narrow for four data-store pairs, widened"
    set core_side [expr {ceil((4 * $pair_width + 3.0) / $row_height) * $row_height}]
}
set die_side [expr {$core_side + 2 * $core_margin}]
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
puts [format "Outline: macros %.1f um2, cells %.1f um2, die %.2f um square, %.1f%% of the core" \
    $macro_area $cell_area $die_side [expr {100 * ($macro_area + $cell_area) / $core_side / $core_side}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The memories are found by their wrapper: every pair module holds u_sram0 and u_sram1, which face each other
# across its strip, u_sram0 on the west with its pins east (MY) and u_sram1 on the east with its pins west (R0).
# The store with four pairs of 256x128 is the data store, which fills the north band in bank order. The pair
# of 256x64 is the twiddle store at the south-east, and the remaining 256x128 pair is the pilot store at the
# south-west.
set pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(.*)\.u_sram([01])\.} [$inst getName] -> pair side]} {
        error "macro [$inst getName] is not in a pair of the memory wrapper"
    }
    dict set pairs $pair $side $inst
    dict set pairs $pair master [[$inst getMaster] getName]
}
set stores {}
dict for {pair members} $pairs {
    if {![dict exists $members 0] || ![dict exists $members 1]} { error "pair $pair lacks a macro" }
    regsub {(\.g_[^.]+)?\.[^.]+$} $pair {} store
    dict lappend stores $store $pair
}
set data {}
set pilot {}
set twiddle {}
dict for {store members} $stores {
    set master [dict get $pairs [lindex $members 0] master]
    if {$master eq "fakeram_256x64" && [llength $members] == 1} {
        set twiddle [lindex $members 0]
    } elseif {$master eq "fakeram_256x128" && [llength $members] == 4} {
        set data [lsort -dictionary $members]
    } elseif {$master eq "fakeram_256x128" && [llength $members] == 1} {
        set pilot [lindex $members 0]
    } else {
        error "store $store of [llength $members] pairs of $master fits no planned place"
    }
}
if {[llength $data] != 4 || $pilot eq "" || $twiddle eq ""} {
    error "found [llength $data] data-store pairs, pilot '$pilot', twiddle '$twiddle'"
}
puts "Data store: [join $data {, }]"
puts "Pilot store: $pilot"
puts "Twiddle store: $twiddle"

proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Macro origins stay on the 48 nm M4 grid so that their pins meet tracks.
set pin_grid 0.048
set site_width 0.054
set strips {}
proc place_pair {pair west_x y} {
    global pairs memory_width pair_gap site_width strips
    set east_x [snap [expr {$west_x + $memory_width + $pair_gap}] $site_width]
    set west [dict get $pairs $pair 0]
    set east [dict get $pairs $pair 1]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    dict set strips $pair [list [expr {$west_x + $memory_width}] $y $east_x \
        [expr {$y + [[$west getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]]
    return $east_x
}

set data_top [expr {floor(($core_high - $memory_height) / $pin_grid) * $pin_grid}]
set pair_step [expr {$pair_width + ($core_side - 4 * $pair_width - 0.2) / 3.0}]
foreach pair $data column {0 1 2 3} {
    place_pair $pair [snap [expr {$core_low + $column * $pair_step}] $site_width] $data_top
}
set south [expr {ceil($core_low / $pin_grid) * $pin_grid}]
set pilot_east_x [place_pair $pilot $core_low $south]
set twiddle_west_x [snap [expr {$core_high - 2 * $memory_width - $pair_gap - 0.1}] $site_width]
place_pair $twiddle $twiddle_west_x $south

# Each pair's select and read and write registers are fenced into its strip, which holds nothing else.
set halo 1.08
dict for {pair box} $strips {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block "strip_$pair"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round(($x0 + $halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x1 - $halo) * $dbu)}] [expr {round($y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first "$pair." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    puts "Strip of $pair: $members cells"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows stop 1.08 um (four rows) short of every macro (the tap step below), so no cell sits against its pins or
# edges.

# The window unit and the peak search sit east of the pilot store, whose profile they read, and the room for
# the late change lies east of them, kept free of cells until the change takes it. Both stand above the pin band.
set unit_x [expr {$pilot_east_x + $memory_width + $halo + 1.0}]
set unit_low [expr {$south + 30.0}]
set unit_high [expr {$south + $memory_height}]
set unit_width 25.0
set window [odb::dbRegion_create $block window_unit]
$window setRegionType EXCLUSIVE
odb::dbBox_create $window [expr {round($unit_x * $dbu)}] [expr {round($unit_low * $dbu)}] \
    [expr {round(($unit_x + $unit_width) * $dbu)}] [expr {round($unit_high * $dbu)}]
set members 0
foreach inst [$block getInsts] {
    if {[string match {u_window.*} [$inst getName]] || [string match {u_peak.*} [$inst getName]]} {
        $window addInst $inst
        incr members
    }
}
if {$members == 0} { error "no cells of u_window or u_peak found for the window unit" }
puts "Window unit: $members cells"

set reserve_x [expr {$unit_x + $unit_width}]
odb::dbBlockage_create $block [expr {round($reserve_x * $dbu)}] [expr {round($unit_low * $dbu)}] \
    [expr {round(($reserve_x + 20.0) * $dbu)}] [expr {round($unit_high * $dbu)}]

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing \
    -pitch $lane_m5_pitch -offset $lane_m5_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Supply pins are M5 pieces where the top's M8 straps cross, half a pitch apart for the two nets.
set lane_base [expr {$spine_height / 2.0}]
set pin_half [expr {$m8_width / 2.0}]
foreach net_name {VDD VSS} start {0.0 0.5} {
    set net [$block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set m8_first [expr {fmod(($start * $m8_pitch - $lane_base), $m8_pitch)}]
    if {$m8_first < 0} { set m8_first [expr {$m8_first + $m8_pitch}] }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} continue
            for {set y $m8_first} {$y + $pin_half <= $die_side} {set y [expr {$y + $m8_pitch}]} {
                if {$y - $pin_half < 0} continue
                set y0 [expr {round(($y - $pin_half) * $dbu)}]
                set y1 [expr {round(($y + $pin_half) * $dbu)}]
                if {$y0 < [$box yMin] || $y1 > [$box yMax]} continue
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1
                incr count
            }
        }
    }
    puts "Supply pins: $count M5 pieces on $net_name"
}

# PINS
# All signal pins are on the south edge between x = 50 and 140 um, facing the spine.
set_io_pin_constraint -region bottom:50-140 -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
