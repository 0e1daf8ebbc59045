set build $::env(BUILD)
source flow/read_corners.tcl
source flow/read_lefs.tcl
read_def $build/eco_patched.def
set ::clock_tree_built 1
read_sdc constraints/fhgw_lane.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/layers.tcl
source flow/extraction.tcl

set block [ord::get_db_block]
set started [clock seconds]

# HELD WIRES
# Every net that kept its frozen wire becomes special, with its shapes as special wires, so that the router routes
# around them and can move none. The nets without wires are the changed ones.
set held 0
set open 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Held: $held nets as special wires, $open changed nets to route"
if {!$open} {
    write_def $build/eco_splice.def
    exit
}

# ROUTING OF THE CHANGED NETS
# Where the router stops with markers, the held signal nets with wire near a marker are routed again too, up to
# twice. Clock nets stay held: run L8 routed 87 frozen clock nets anew, four trunk nets whose pins had not changed
# among them.
# Every marker that the router writes has a box, with or without spaces inside its brackets; one whose box is not
# read stops the stage.
proc markers {file} {
    set boxes {}
    set count 0
    foreach line [split [read [open $file]] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
        if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line \
            -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    if {$count != [llength $boxes]} { error "$file: $count markers, [llength $boxes] boxes read" }
    return $boxes
}
# The timing ECO routes a few nets among wires so dense that a micron's reach takes over a thousand held nets (run
# T1: 1,244 nets, then 4,953 markers), so there the held nets that the markers name go first.
proc marker_nets {file} {
    set names {}
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach word $sources { if {[regexp {^net:(.+)$} $word -> name]} { dict set names $name 1 } }
        }
    }
    return [dict keys $names]
}
set named [expr {[info exists ::env(SPLICE_RELEASE)] && $::env(SPLICE_RELEASE) eq "named"}]
set dbu [$block getDefUnits]
set released 0
for {set round 0} {1} {incr round} {
    global_route -allow_congestion -congestion_report_file $build/eco_splice_congestion.rpt
    detailed_route -output_drc $build/eco_splice_drc.rpt -verbose 1
    set boxes [markers $build/eco_splice_drc.rpt]
    puts [format "Splice routing: %d markers after %.1f min" [llength $boxes] [expr {([clock seconds] - $started) / 60.0}]]
    if {![llength $boxes] || $round == 2} break

    # The reach grows from one micron to three and nine while it finds no held net: in run L11 the last 25 markers
    # lay at the corner of the east pilot macro among changed nets alone.
    set again {}
    if {$named} {
        foreach name [marker_nets $build/eco_splice_drc.rpt] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend again $net }
        }
    }
    foreach reach [expr {[llength $again] ? {} : {1 3 9}}] {
        set windows [lmap box $boxes {
            lassign $box x0 y0 x1 y1
            list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]
        }]
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set near 0
            foreach special [$net getSWires] {
                foreach box [$special getWires] {
                    foreach window $windows {
                        lassign $window x0 y0 x1 y1
                        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                            set near 1
                            break
                        }
                    }
                    if {$near} break
                }
                if {$near} break
            }
            if {$near} { lappend again $net }
        }
        if {[llength $again]} break
    }
    foreach net $again {
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
    }
    incr released [llength $again]
    set where [expr {$named && [llength $again] ? "named by" : "within $reach um of"}]
    puts "Splice routing: [llength $again] held nets $where the markers are routed again"
}
puts "Splice routing: $released held nets routed again in all"
write_def $build/eco_splice.def
