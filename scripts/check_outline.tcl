source scripts/check_common.tcl
start outline { source scripts/read_views.tcl }

set die [[ord::get_db_block] getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$width <= 0 || $height <= 0} {
    fail "outline: no die area in $::env(LAYOUT_DEF)"
} elseif {abs($width - $height) <= 0.01} {
    pass [format "outline %.3f x %.3f um, square" $width $height]
} else {
    fail [format "outline %.3f x %.3f um, not square" $width $height]
}
finish outline
