source scripts/check_common.tcl

# INPUTS
# Each level's final netlist and extracted parasitics; a missing one stops the check before anything is timed.
start "flat timing" {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set block_name $::env(BLOCK)
    set missing {}
    foreach {label names} {"no parasitics" {BLOCK_SPEF TOP_SPEF} "no final netlist" {BLOCK_NETLIST TOP_NETLIST}} {
        set files [lmap name $names { expr {[file readable $::env($name)] ? [continue] : $::env($name)} }]
        if {[llength $files]} { lappend missing "$label: [join $files {, }]" }
    }
    if {[llength $missing]} { error [join $missing "; "] }
}

start "flat timing" {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach flavour {RVT LVT SLVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${flavour}_${corner}_nldm_2*.lib.gz \
                $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_2*.lib] {
            if {![string match *250407* $file]} { read_liberty $file }
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)

    set placements [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block_name"] {get_full_name $cell}]]
    if {[llength $placements] != 8} { error "[llength $placements] placements of $block_name, expected 8" }
    foreach placement $placements {
        read_spef -path $placement $::env(BLOCK_SPEF)
    }
    read_spef $::env(TOP_SPEF)

    # The SDC is read on the extracted wires, so that port budgets count from the registers' mean clock arrival as
    # sign-off's do, which the SDC takes only once the tree is built, and the top's parasitics once more after it,
    # because the SDC sets the port loads.
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
    close [open $::env(REPORT) w]
}

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "" }
    get_property [lindex $ends 0] slack
}

proc show {value} { expr {$value eq "" ? "none" : [format %.1f $value]} }

proc record {text} {
    set file [open $::env(REPORT) a]
    puts $file $text
    close $file
}

puts "note mode $mode, corner $corner, [llength $placements] placements"
record "Flat timing of $::env(TOP) with [llength $placements] placements of $block_name, mode $mode, corner $corner\n"

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
    set slack [worst -path_delay $delay]
    set tns [expr {$delay eq "max" ? [total_negative_slack -max] : [total_negative_slack -min]}]
    set text [format "%s %s %s: worst slack %s ps, total negative %.1f ps" $check $mode $corner [show $slack] $tns]
    if {$slack eq "" || $slack >= 0} { pass $text } else { fail $text }
    record "== $check, worst paths"
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
}

# EACH PLACEMENT
# Worst paths inside each placement and across its ports, which neither level's own timing sees together.
foreach placement $placements {
    set cells [get_cells $placement/*]
    set ports [get_pins $placement/*]
    foreach {check delay} {setup max hold min} {
        set inside [worst -path_delay $delay -from $cells -to $cells]
        set across [worst -path_delay $delay -through $ports]
        set text [format "%s %s %s %s: inside %s ps, across its ports %s ps" $check $mode $corner $placement \
            [show $inside] [show $across]]
        if {($inside eq "" || $inside >= 0) && ($across eq "" || $across >= 0)} { pass $text } else { fail $text }
    }
    record "== $placement, worst setup and hold across its ports and worst setup inside"
    report_checks -path_delay max -through $ports -format full_clock_expanded >> $::env(REPORT)
    report_checks -path_delay min -through $ports -format full_clock_expanded >> $::env(REPORT)
    report_checks -path_delay max -from $cells -to $cells >> $::env(REPORT)
}
finish "flat timing"
