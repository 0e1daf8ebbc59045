source scripts/check_common.tcl
start utilization {
    source scripts/read_views.tcl
    set target $::env(UTILIZATION_TARGET)
    set tolerance $::env(UTILIZATION_TOLERANCE)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || $cells == 0} {
    fail "utilization: no core area or no cells in $::env(LAYOUT_DEF)"
    finish utilization
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.2f%% (%d cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%% within %.1f points" \
    $utilization $cells $cell_area $macro_area $core_area $target $tolerance]
if {abs($utilization - $target) <= $tolerance} { pass $text } else { fail $text }
finish utilization
