# NETLIST EDITS
# The edit list names new nets (new:), frozen nets by a pin on them (old:INSTANCE/PIN) and constants (tie:).
source $build/edits.tcl
set eco_cells {}

foreach name $eco_nets { odb::dbNet_create $block $name }

set ties {}
proc eco_net {word} {
    global block db ties eco_cells
    if {[string match new:* $word]} {
        set net [$block findNet [string range $word 4 end]]
    } elseif {[string match old:* $word]} {
        set slash [string last / $word]
        set inst [$block findInst [string range $word 4 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "no frozen cell for $word" }
        set net [[$inst findITerm [string range $word [expr {$slash + 1}] end]] getNet]
    } elseif {$word in {tie:0 tie:1}} {
        if {![dict exists $ties $word]} {
            set master [expr {$word eq "tie:0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
            set pin [expr {$word eq "tie:0" ? "L" : "H"}]
            set name "eco_[string map {: _} $word]"
            set tie [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            odb::dbITerm_connect [$tie findITerm $pin] $net
            lappend eco_cells $tie
            dict set ties $word $net
        }
        set net [dict get $ties $word]
    } else {
        error "edit word $word is not understood"
    }
    if {$net eq "NULL"} { error "no net for $word" }
    return $net
}

proc eco_connect {inst pins} {
    foreach {pin word} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
        set net [eco_net $word]
        odb::dbITerm_connect $iterm $net
    }
}

foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name of $master" }
    eco_connect $inst $pins
    lappend eco_cells $inst
}

set eco_flop_cells {}
set flop_clocks {}
foreach flop $eco_flops {
    lassign $flop name master clock pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name of $master" }
    eco_connect $inst $pins
    lappend eco_cells $inst
    lappend eco_flop_cells $inst
    dict lappend flop_clocks $clock $inst
}

foreach endpoint $eco_endpoints {
    lassign $endpoint name pin word
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no frozen cell $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { odb::dbITerm_disconnect $iterm }
    set net [eco_net $word]
    odb::dbITerm_connect $iterm $net
}

foreach name $eco_removed {
    odb::dbInst_destroy [$block findInst $name]
}
puts "Edits: [llength $eco_gates] gates and [llength $eco_flops] flops added, [llength $eco_endpoints] frozen pins\
    moved, [llength $eco_removed] registers removed"

set eco_names [lmap inst $eco_cells { $inst getName }]

# DEAD GATES
# Logic that drives nothing is removed, round after round, so that the replaced cones go.
proc sweep_dead {} {
    global block
    set swept 0
    set dead_nets 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
            set drives 0
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set drives 1 }
            }
            if {$outputs && !$drives} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            incr swept
            foreach net $nets {
                if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                    incr dead_nets
                }
            }
        }
    }
    puts "Dead logic: $swept cells and $dead_nets nets removed"
}
sweep_dead
