source flow/read_lefs.tcl
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef [split [string trim $::env(PICTURE_LEFS)]] { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, since the grid and the wires would hide them. A routed layout adds its clock wires,
# and leaves out the fillers that cover every free site, so that the macros, the strips' cells and the empty
# reserved area stay visible.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]

# An ECO's picture marks the cells that it added and the frozen cells that took another master.
set added {}
set changed {}
if {[info exists ::env(PICTURE_FROZEN_DEF)]} {
    set text [read [open $::env(PICTURE_FROZEN_DEF)]]
    set text [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
    set masters {}
    foreach {- name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $text] {
        dict set masters [string map {\\ ""} $name] $master
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set key [string map {\\ ""} $name]
        if {![dict exists $masters $key]} {
            lappend added $name
        } elseif {[dict get $masters $key] ne $master} {
            lappend changed $name
        }
    }
}
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    if {$routed} {
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    foreach name $added { gui::highlight_inst $name 0 }
    foreach name $changed { gui::highlight_inst $name 1 }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
