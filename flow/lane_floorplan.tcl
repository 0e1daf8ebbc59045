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
# The square is sized at 54% over macros and the routed cells. Scan flops, the clock tree, repair and hold buffers
# add about 16% to the cell area after this point (6,642 um2 here, 7,723 um2 routed in the frozen lane's sign-off
# run S8), so the synthesized area, scan flops counted, is scaled by that growth.
set utilization 0.54
set routed_growth 1.163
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
set core_side [expr {sqrt(($macro_area + $routed_growth * $cell_area) / $utilization)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
if {$core_side < 4 * $pair_width + 3.0} {
    puts "Warning: outline of [format %.2f $core_side] um is too narrow for four data-store pairs, widened"
    set core_side [expr {ceil((4 * $pair_width + 3.0) / $row_height) * $row_height}]
}
set die_side [expr {$core_side + 2 * $core_margin}]
set core_low $core_margin
set core_high [expr {$core_margin + $core_side}]
puts [format "Outline: macros %.1f um2, cells %.1f um2, die %.2f um square, %.1f%% of the core after routing" \
    $macro_area $cell_area $die_side [expr {100 * ($macro_area + $routed_growth * $cell_area) / $core_side / $core_side}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The memories are found by their wrapper: every pair module holds u_sram0 and u_sram1, u_sram0 on the west with
# its pins east (MY) and u_sram1 east of a 12 um strip. The store with four pairs of 256x128 is the data store,
# which fills the north band in bank order, each pair facing its strip. The pair of 256x64 is the twiddle store
# at the south-east, also facing its strip, and the remaining 256x128 pair is the pilot store at the south-west.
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

# Each data-store pair stands a whole number of M5 strap pitches east of the first, so that the straps cross every
# pair's pin columns where they cross the first's. A strap 0.11 um inside a pin column put the memory grid's M4-to-M5 via 36 nm
# from the router's wire at the pin, under M4's 40 nm spacing.
proc strap_phase {x} {
    global core_low lane_m5_pitch
    expr {$core_low + floor(($x - $core_low) / $lane_m5_pitch + 1e-6) * $lane_m5_pitch}
}

set data_top [expr {floor(($core_high - $memory_height) / $pin_grid) * $pin_grid}]
set pair_step [expr {$pair_width + ($core_side - 4 * $pair_width - 0.2) / 3.0}]
foreach pair $data column {0 1 2 3} {
    place_pair $pair [snap [strap_phase [expr {$core_low + $column * $pair_step}]] $site_width] $data_top
}

# The gaps of about 7 um between data-store pairs are kept free of cells by soft blockages, which leave the taps
# in place. Logic placed there could leave only through the gaps' south ends, beside the strips' mouths, and
# overflowed them.
foreach west [lrange $data 0 end-1] east [lrange $data 1 end] {
    set gap_low [expr {[lindex [dict get $strips $west] 2] + $memory_width}]
    set gap_high [expr {[lindex [dict get $strips $east] 0] - $memory_width}]
    set gap [odb::dbBlockage_create $block [expr {round($gap_low * $dbu)}] [expr {round($data_top * $dbu)}] \
        [expr {round($gap_high * $dbu)}] [expr {round(($data_top + $memory_height) * $dbu)}]]
    $gap setSoft
}

# The pilot store stands at the south-west with both macros' pins facing east: the west macro faces a 12 um strip
# and the east macro faces the logic, with a strip of the same width against its pins. As a facing pair its east
# macro would wall in both stores' buses, and with data-store pair 0 above it some 1,200 wires would have to leave
# the west column through the 38 um between the rows, which hold about 1,000 tracks of M2 and M4.
set south [expr {ceil($core_low / $pin_grid) * $pin_grid}]
set pilot_west [dict get $pairs $pilot 0]
set pilot_east [dict get $pairs $pilot 1]
set pilot_east_x [snap [expr {$core_low + $memory_width + $pair_gap}] $site_width]
place_macro -macro_name [$pilot_west getName] -location [list $core_low $south] -orientation MY -exact
place_macro -macro_name [$pilot_east getName] -location [list $pilot_east_x $south] -orientation MY -exact
set pilot_top [expr {$south + $memory_height}]
dict set strips $pilot [list [expr {$core_low + $memory_width}] $south $pilot_east_x $pilot_top]
set pilot_strip_east [expr {$pilot_east_x + $memory_width}]
dict set strips ${pilot}_east [list $pilot_strip_east $south [expr {$pilot_strip_east + $pair_gap}] $pilot_top]
set twiddle_west_x [snap [expr {$core_high - 2 * $memory_width - $pair_gap - 0.1}] $site_width]
place_pair $twiddle $twiddle_west_x $south

# Each pair's select and read and write registers are fenced into its strip, which holds nothing else. The
# pilot store's registers go to the strip of the macro whose pins they reach, directly or through one gate.
set halo 1.08
set memory_strip {}
dict for {pair box} $strips {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block "strip_$pair"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round(($x0 + $halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x1 - $halo) * $dbu)}] [expr {round($y1 * $dbu)}]
    if {[dict exists $pairs $pair]} {
        foreach side {0 1} { dict set memory_strip [[dict get $pairs $pair $side] getName] "strip_$pair" }
    }
}
dict set memory_strip [$pilot_east getName] "strip_${pilot}_east"

# Clock, reset and enables reach both macros, so nets of more than eight pins are passed by.
proc serves {inst memory} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set next [$other getInst]
            if {$next eq $memory} { return 1 }
            if {$next eq $inst || [[$next getMaster] isSequential] || [[$next getMaster] isBlock]} continue
            foreach far [$next getITerms] {
                set far_net [$far getNet]
                if {$far_net eq "NULL" || $far_net eq $net || [llength [$far_net getITerms]] > 8} continue
                foreach last [$far_net getITerms] { if {[$last getInst] eq $memory} { return 1 } }
            }
        }
    }
    return 0
}

foreach pair [dict keys $pairs] {
    set members {}
    foreach inst [$block getInsts] {
        if {[string first "$pair." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            set strip "strip_$pair"
            if {$pair eq $pilot && [serves $inst $pilot_east]} { set strip "strip_${pilot}_east" }
            [$block findRegion $strip] addInst $inst
            dict incr members $strip
        }
    }
    dict for {strip count} $members { puts "Strip $strip: $count cells" }
}

# Synthesis leaves the gates of a strip's registers without its module's name: the hold muxes of the write
# registers and the first level of the bank select. Left outside, each such gate takes two more wires through the
# strip's mouth, which then overflows. A gate joins a strip where that takes more wires out of the mouth than it
# adds, a few rounds over so that short chains of gates follow. Selects and enables reach many gates and cross
# the mouth once whatever is moved, so nets of more than eight pins are not counted.
proc strip_of {inst} {
    global memory_strip
    if {[[$inst getMaster] isBlock]} { return [dict get $memory_strip [$inst getName]] }
    set region [$inst getRegion]
    if {$region eq "NULL" || ![string match strip_* [$region getName]]} { return "" }
    return [$region getName]
}

proc crossings_saved {inst strip} {
    set saved 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 8} continue
        set inside 0
        set outside [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[strip_of [$other getInst]] eq $strip} { incr inside } else { incr outside }
        }
        set before [expr {$inside > 0}]
        set after [expr {$outside > 0}]
        incr saved [expr {$before - $after}]
    }
    return $saved
}

set joined 0
for {set round 0} {$round < 3} {incr round} {
    set moves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getRegion] ne "NULL" || [$master isSequential]} continue
        if {[regexp {^(TAPCELL|TIE)} [$master getName]]} continue
        set near {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set strip [strip_of [$other getInst]]
                if {$strip ne ""} { dict set near $strip 1 }
            }
        }
        set best ""
        set best_saved 0
        foreach strip [dict keys $near] {
            set saved [crossings_saved $inst $strip]
            if {$saved > $best_saved} { set best $strip; set best_saved $saved }
        }
        if {$best ne ""} { lappend moves $inst $best }
    }
    if {![llength $moves]} break
    foreach {inst strip} $moves { [$block findRegion $strip] addInst $inst }
    incr joined [expr {[llength $moves] / 2}]
}
puts "Strips: $joined unnamed gates joined their pairs"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows stop 1.08 um (four rows) short of every macro (the tap step below), so no cell sits against its pins or
# edges.

# The window unit and the peak search sit east of the pilot store, whose profile they read, and the room for
# the late change lies east of them, kept free of cells until the change takes it. Both stand above the pin band.
set unit_x [expr {$pilot_strip_east + $pair_gap + 1.0}]
set unit_low [expr {$south + 30.0}]
set unit_high $pilot_top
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

# The reserved area holds no cell, taps included, until the late change takes it.
set reserve_box [odb::Rect [expr {round($reserve_x * $dbu)}] [expr {round($unit_low * $dbu)}] \
    [expr {round(($reserve_x + 20.0) * $dbu)}] [expr {round($unit_high * $dbu)}]]
set removed 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$reserve_box xMin] && [$box xMin] < [$reserve_box xMax] && [$box yMax] > [$reserve_box yMin] \
        && [$box yMin] < [$reserve_box yMax]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Reserved area: $removed taps removed"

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
# All signal pins are on the south edge between x = 50 and 140 um, facing the spine. They stand at least six M5
# tracks apart, because the top's vias from M6 onto pins two tracks apart broke the spacing rules.
set_io_pin_constraint -region bottom:50-140 -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 6 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
