source scripts/check_common.tcl

# Cells and SLVT cells of one layout, the hardened blocks' own cells left out
proc count_cells {def} {
    set ::env(LAYOUT_DEF) $def
    if {[ord::get_db_block] ne "NULL"} { odb::dbChip_destroy [[ord::get_db] getChip] }
    source scripts/read_views.tcl
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    if {$cells == 0} { error "no cells in $def" }
    list $cells $slvt
}

start "SLVT share" {
    set limit $::env(SLVT_MAX_PCT)
    set layout $::env(LAYOUT_DEF)
    set levels {}
    if {[info exists ::env(BLOCK_DEF)] && $::env(BLOCK_DEF) ne ""} {
        dict set levels block [count_cells $::env(BLOCK_DEF)]
    }
    dict set levels level [count_cells $layout]
}

proc judge {label cells slvt} {
    set share [expr {100.0 * $slvt / $cells}]
    set text [format "%s: %d of %d cells SLVT, %.1f%%, limit %.0f%%" $label $slvt $cells $share $::limit]
    if {$share <= $::limit} { pass $text } else { fail $text }
}

lassign [dict get $levels level] cells slvt
judge [file tail $layout] $cells $slvt

# With the block's own layout given, the whole chip counts each placement of it.
if {[dict exists $levels block]} {
    lassign [dict get $levels block] block_cells block_slvt
    set placements 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(BLOCK)} { incr placements }
    }
    if {$placements == 0} { fail "no placement of $::env(BLOCK) in $layout" }
    judge "chip with $placements placements of $::env(BLOCK)" [expr {$cells + $placements * $block_cells}] \
        [expr {$slvt + $placements * $block_slvt}]
}
finish "SLVT share"
