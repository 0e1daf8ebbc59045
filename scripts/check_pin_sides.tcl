source scripts/check_common.tcl
start "pin sides" {
    source scripts/read_views.tcl
    set sides $::env(PIN_SIDES)
}

# Edge of the die that a pin touches, or inside
proc edge_of {box die} {
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# PORTS
# PIN_SIDES pairs a glob with its edge; a pin that no glob names is listed but not held to a side.
set block [ord::get_db_block]
set die [$block getDieArea]
set held 0
set free {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { fail "pin $name is not placed"; continue }
    set edge [edge_of [[lindex $pins 0] getBBox] $die]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} { lappend free $name; continue }
    incr held
    if {$edge ne $wanted} { fail "pin $name on the $edge edge, expected $wanted" }
}
if {$held == 0} { fail "no pin matches PIN_SIDES" }
puts "note $held pins held to their sides"
if {[llength $free]} { puts "note not held to a side: [lsort -dictionary $free]" }

# BLOCK PINS FACE THE SPINE
# Each placement's signal pins must lie on the edge that faces the other row.
if {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""} {
    set placements {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(BLOCK)} { lappend placements $inst }
    }
    if {[llength $placements] == 0} { fail "no placement of $::env(BLOCK)" }
    set centres [lmap inst $placements { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]
    set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
    foreach inst $placements {
        set box [$inst getBBox]
        set facing [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "south" : "north"}]
        set wrong 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [$iterm getBBox]
            set side [expr {[$pin yMin] <= [$box yMin] ? "south" : [$pin yMax] >= [$box yMax] ? "north" : "other"}]
            incr count
            if {$side ne $facing} { incr wrong }
        }
        set text "[$inst getName] ([$inst getOrient]): $count signal pins, $wrong not on its $facing edge facing the spine"
        if {$count > 0 && $wrong == 0} { pass $text } else { fail $text }
    }
}
finish "pin sides"
