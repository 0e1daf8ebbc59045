set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc finish {name} {
    if {$::failures > 0} {
        puts "$name: $::failures failed"
        exit 1
    }
    puts "$name: passed"
    exit 0
}

# A check that cannot read its inputs fails with the reason.
proc start {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "FAIL $name cannot run: $message"
        exit 1
    }
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Taps, fillers and decaps carry no logic and are not counted as cells.
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
