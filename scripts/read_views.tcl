# LEF VIEWS
# Every threshold flavour is read, so that a layout with SLVT cells opens too.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    if {![file readable $::env(BLOCK_LEF)]} { error "cannot read the block view $::env(BLOCK_LEF)" }
    read_lef $::env(BLOCK_LEF)
}

# LAYOUT
if {![file readable $::env(LAYOUT_DEF)]} { error "cannot read the layout $::env(LAYOUT_DEF)" }
read_def $::env(LAYOUT_DEF)
if {[ord::get_db_block] eq "NULL"} { error "$::env(LAYOUT_DEF) holds no design" }
