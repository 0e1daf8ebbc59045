source scripts/check_common.tcl
start "clock tree" {
    source scripts/read_views.tcl
    set corner $::env(CORNER)
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach flavour {RVT LVT SLVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${flavour}_${corner}_nldm_2*.lib.gz \
                $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_2*.lib] {
            if {![string match *250407* $file]} { read_liberty $file }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    if {[info exists ::env(BLOCK_LIBERTY)] && $::env(BLOCK_LIBERTY) ne ""} { read_liberty $::env(BLOCK_LIBERTY) }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)] && [file readable $::env(SPEF)]} {
        read_spef $::env(SPEF)
        set parasitics "extracted, [file tail $::env(SPEF)]"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set skew_limit $::env(CLOCK_SKEW_MAX_PS)
    set balance_limit $::env(CLOCK_BALANCE_MAX_PS)
    set results [open $::env(CLOCK_RESULTS) w]
}
set block [ord::get_db_block]
puts "note corner $corner, parasitics $parasitics"

# TREE PRESENCE
# Before the tree is built the clock port drives every register on one net.
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set sinks [llength [[$bterm getNet] getITerms]]
    if {$sinks > 32} {
        fail "no clock tree: $port drives $sinks pins on one net"
        finish "clock tree"
    }
}

# REGISTER ARRIVALS BY CLOCK
# Registers that CLOCK_EARLY names (glob patterns of instance names) are clocked early on purpose. They are left
# out of the spread and held to lie before the others' mean by at most CLOCK_EARLY_MAX_PS.
set early_patterns [expr {[info exists ::env(CLOCK_EARLY)] ? $::env(CLOCK_EARLY) : ""}]
set arrivals {}
set early {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin] == 0} { fail "[$inst getName] has no timed clock pin"; continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[$inst getName] is clocked by [llength $clocks] clocks"; continue }
    set clock [get_name [lindex $clocks 0]]
    set time [get_property $pin arrival_max_rise]
    set is_early 0
    foreach pattern $early_patterns {
        if {[string match $pattern [$inst getName]]} { set is_early 1; break }
    }
    if {$is_early} { dict lappend early $clock $time } else { dict lappend arrivals $clock $time }
}
if {[dict size $arrivals] == 0} { fail "no clocked register found" }
if {[llength $early_patterns] && [dict size $early] == 0} { fail "no register matches CLOCK_EARLY ($early_patterns)" }

foreach {clock times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set skew [expr {$high - $low}]
    puts $results "$clock $mean $low $high"
    set text [format "%s %s: %d registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps, limit %.0f ps" \
        $corner $clock [llength $times] $mean $low $high $skew $skew_limit]
    if {$skew <= $skew_limit} { pass $text } else { fail $text }
    if {[dict exists $early $clock]} {
        set early_times [dict get $early $clock]
        set first [expr {$mean - [tcl::mathfunc::min {*}$early_times]}]
        set last [expr {$mean - [tcl::mathfunc::max {*}$early_times]}]
        set text [format "%s %s: %d registers clocked early on purpose, %.1f to %.1f ps before the others' mean, limit %.0f ps" \
            $corner $clock [llength $early_times] $last $first $::env(CLOCK_EARLY_MAX_PS)]
        if {$last >= 0 && $first <= $::env(CLOCK_EARLY_MAX_PS)} { pass $text } else { fail $text }
    }
}
close $results

# BLOCK BALANCE
# The top reaches each placement's clock pin earlier than its own registers by the block's insertion delay.
if {[info exists ::env(BLOCK_RESULTS)] && $::env(BLOCK_RESULTS) ne ""} {
    set block_mean ""
    foreach line [split [read [open $::env(BLOCK_RESULTS)]] "\n"] {
        if {[lindex $line 0] eq "clk"} { set block_mean [lindex $line 1] }
    }
    if {$block_mean eq "" || ![dict exists $arrivals clk]} {
        fail "no clk insertion delay for the block in $::env(BLOCK_RESULTS) or for the top"
    } else {
        set times [dict get $arrivals clk]
        set top_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::env(BLOCK)} continue
            set pin_arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
            set offset [expr {$pin_arrival + $block_mean - $top_mean}]
            set text [format "%s %s: clock pin at %.1f ps, its registers at %.1f ps, %+.1f ps from the top's %.1f, limit %.0f ps" \
                $corner [$inst getName] $pin_arrival [expr {$pin_arrival + $block_mean}] $offset $top_mean $balance_limit]
            if {abs($offset) <= $balance_limit} { pass $text } else { fail $text }
        }
    }
}
finish "clock tree"
