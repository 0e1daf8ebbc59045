source scripts/check_common.tcl
start channels {
    source scripts/read_views.tcl
    set block_name $::env(BLOCK)
    set limit $::env(CHANNEL_MAX_UM)
}

# PLACEMENTS BY ROW
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $block_name} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set placements [llength [concat {*}[dict values $rows]]]
if {$placements != 8 || [dict size $rows] != 2} {
    fail "channels: $placements placements of $block_name in [dict size $rows] rows, expected 8 in two rows"
}

# CHANNELS WITHIN EACH ROW
set widest 0.0
foreach {bottom row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set text [format "channel %.2f um between %s and %s" $gap [$west getName] [$east getName]]
        if {$gap < 0} {
            fail "$text: they overlap"
        } elseif {$gap > $limit} {
            fail "$text, over $limit um"
        } else {
            pass $text
        }
        set widest [expr {max($widest, $gap)}]
    }
}
puts [format "note widest channel %.2f um, limit %.1f um" $widest $limit]
finish channels
