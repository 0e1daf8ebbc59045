set build $::env(BUILD)
source flow/read_libraries.tcl
source flow/read_lefs.tcl
read_lef $::env(LANE_LEF)
source flow/power.tcl

read_verilog $build/synth.v
link_design fhgw_top
read_sdc constraints/fhgw_top.func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# OUTLINE
# Two rows of four lanes about a horizontal spine, 10 um channels between the lanes of a row and a margin of
# 6.48 um (24 rows) all round for the ring of top cells and the edge pins.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fhgw_lane"} { lappend lanes [$inst getName] }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} { error "found [llength $lanes] lanes, expected 8" }
set lane_master [$db findMaster fhgw_lane]
set lane_side [expr {double([$lane_master getWidth]) / $dbu}]
set channel 10.0
set margin 6.48
set die_width [snap [expr {2 * $margin + 4 * $lane_side + 3 * $channel}] 0.432]
set die_height [snap [expr {2 * $margin + 2 * $lane_side + $spine_height}] 0.27]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline: %.2f x %.2f um, lanes of %.2f um" $die_width $die_height $lane_side]

# LANES
# Lanes 0 to 3 stand upright above the spine and lanes 4 to 7 are mirrored below it, so that every lane's pins
# face the spine. The spine's centre line is the origin of the top's M8 straps. Columns go on the 0.432 um grid
# that M5 tracks and sites share.
set spine_low [expr {$margin + $lane_side}]
set spine_centre [expr {$spine_low + $spine_height / 2.0}]
set upper_y [expr {$spine_centre + $spine_height / 2.0}]
foreach name $lanes column {0 1 2 3 0 1 2 3} row {upper upper upper upper lower lower lower lower} {
    set x [snap [expr {$margin + $column * ($lane_side + $channel)}] 0.432]
    if {$row eq "upper"} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $margin] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# UNITS ALONG THE SPINE
# The deframers and timers sit at the west end beside the CPRI pins, because only 316 ps of the period are left
# after the input delay. The APB slave, the bridge and the slot table sit at the middle under the APB pins, and
# the compressor, section builder and skid buffer at the east end beside the stream pins. Each is fenced into its
# stretch of the spine, and the lane merge and the sample pipe fill the rest.
set spine_low [expr {$spine_centre - $spine_height / 2.0}]
set spine_high [expr {$spine_centre + $spine_height / 2.0}]
set middle [expr {$margin + 2 * $lane_side + 1.5 * $channel}]
set units [list \
    west_end {g_link*} $core_margin [expr {$margin + 70.0}] \
    apb_middle {u_apb_slave.* u_apb_bridge.* u_slot_table.*} [expr {$middle - 60.0}] [expr {$middle + 60.0}] \
    east_end {u_compressor.* u_section_builder.* u_stream_out.*} [expr {$die_width - $margin - 110.0}] \
        [expr {$die_width - $core_margin}]]
foreach {name patterns x0 x1} $units {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($spine_low * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($spine_high * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "no cells found for $name ($patterns)" }
    puts "Unit $name: $members cells"
}

# WELL TAPS
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# M1 and M2 rails and M5 straps feed the top's own cells. M8 runs east-west, symmetric about the spine's centre
# line, and lands on the lanes' M5 supply pins. M9 runs north-south under the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set core_low_y $core_margin
set m8_offset [expr {fmod($spine_centre - $core_low_y, $m8_pitch)}]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
# M9 is symmetric about the die's vertical centre line, which lies midway between a VSS strap and a VDD strap,
# so the end columns of lanes are fed like the others and each net has a strap within 33 um of either edge.
# The straps start with the net whose phase comes first, so that the westmost strap is laid.
set m9_pitch 50.0
set m9_width 4.0
set m9_vss_phase [expr {fmod($die_width / 2.0 + $m9_pitch / 4.0, $m9_pitch)}]
if {$m9_vss_phase < $m9_pitch / 2.0} {
    set m9_first GROUND
    set m9_offset [expr {$m9_vss_phase - $core_margin}]
} else {
    set m9_first POWER
    set m9_offset [expr {$m9_vss_phase - $m9_pitch / 2.0 - $core_margin}]
}

# The stacks from M5 up to the 1.6 um M8 straps keep eight rows of cuts (0.59 um), because their M6 landings,
# which run across M6's direction, may be at most 0.64 um wide.
set m5_m8_rows 8

proc build_grid {m8_offset m9_offset} {
    global m5_m8_rows m9_first lane_m5_width lane_m5_spacing lane_m5_pitch lane_m5_offset m8_width m8_spacing m8_pitch \
        m9_width m9_pitch
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name top -voltage_domains CORE -pins {M9}
    add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M5 -width $lane_m5_width -spacing $lane_m5_spacing -pitch $lane_m5_pitch \
        -offset $lane_m5_offset
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
        -starts_with POWER
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
        -pitch $m9_pitch -offset $m9_offset -starts_with $m9_first
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $m5_m8_rows
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

    define_pdn_grid -name lanes -macro -cells fhgw_lane -voltage_domains CORE
    add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $m5_m8_rows
    pdngen
}

# Where the first whole strap of a net on a layer sits, as the phase of its centre line within the pitch
proc strap_phase {net_name layer pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set longest 0
    set phase ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set vertical [expr {[$box getDY] > [$box getDX]}]
            set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
            if {$length <= $longest} continue
            set longest $length
            set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) : ([$box yMin] + [$box yMax])}]
            set phase [expr {fmod($centre / 2.0 / $dbu, $pitch)}]
        }
    }
    return $phase
}

# The grid generator counts strap offsets from a corner of its own, so the straps are laid once, measured, and
# laid again where the first try missed the spine's centre line (M8) or its phase about the die's centre line (M9).
build_grid $m8_offset $m9_offset
set m8_error [expr {[strap_phase VDD M8 $m8_pitch] - fmod($spine_centre, $m8_pitch)}]
set m9_error [expr {[strap_phase VSS M9 $m9_pitch] - $m9_vss_phase}]
if {abs($m8_error) > 0.001 || abs($m9_error) > 0.001} {
    puts [format "Grid: M8 off by %.3f um, M9 by %.3f um, laid again" $m8_error $m9_error]
    pdngen -ripup
    pdngen -reset
    set m8_offset [expr {fmod($m8_offset - $m8_error + 2 * $m8_pitch, $m8_pitch)}]
    set m9_offset [expr {fmod($m9_offset - $m9_error + 2 * $m9_pitch, $m9_pitch)}]
    build_grid $m8_offset $m9_offset
}
set m8_error [expr {[strap_phase VDD M8 $m8_pitch] - fmod($spine_centre, $m8_pitch)}]
set m9_error [expr {[strap_phase VSS M9 $m9_pitch] - $m9_vss_phase}]
if {abs($m8_error) > 0.001 || abs($m9_error) > 0.001} {
    error [format "supply straps off their centre lines by %.3f um (M8) and %.3f um (M9)" $m8_error $m9_error]
}

# PINS
# CPRI enters the west edge within the spine, link 0 above link 1. The stream leaves the east edge within the
# spine. APB, the resets, scan_en and the APB chain come down the channel between lanes 1 and 2, and so does the
# clock, down the channel's centre line: from there the tree's trunk reaches the spine's middle, and its longest
# branch, to either end of the spine, is half as long as from the west edge.
# The channel's edges come from the placed lanes 1 and 2, because their columns were snapped to the grid.
set spine_top [expr {$spine_low + $spine_height}]
set channel_west [expr {[[[$block findInst [lindex $lanes 1]] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[$block findInst [lindex $lanes 2]] getBBox] xMin] / double($dbu)}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $spine_centre $spine_top] \
    -pin_names [get_ports {cpri0_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $spine_low $spine_centre] \
    -pin_names [get_ports {cpri1_*}]
set channel_centre [expr {($channel_west + $channel_east) / 2.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$channel_centre - 1.0}] [expr {$channel_centre + 1.0}]] \
    -pin_names [get_ports {clk}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $spine_low $spine_top] -pin_names [get_ports {axis_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $channel_west $channel_east] \
    -pin_names [get_ports {apb_* pclk presetn rst_n scan_en scan_in[17] scan_out[17]}]

# The lane chains and the core chain run west to east, so each enters the west edge and leaves the east edge
# beside the spine, next to its first and last lane. Ending in the north channel cost a 900 um return wire.
set upper_chains {}
set lower_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend upper_chains $chain
    lappend lower_chains [expr {$chain + 8}]
}
lappend upper_chains 16
set pin_band 40.0
foreach {chains low high} [list $upper_chains $spine_top [expr {$spine_top + $pin_band}] \
        $lower_chains [expr {$spine_low - $pin_band}] $spine_low] {
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $low $high] \
        -pin_names [get_ports [lmap chain $chains { format "scan_in\[%d\]" $chain }]]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" $low $high] \
        -pin_names [get_ports [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
