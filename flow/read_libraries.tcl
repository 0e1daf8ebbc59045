# LIBERTY
# One corner, SS unless CORNER names another, both threshold flavours and the SLVT buffers of the clock trees,
# then the memories.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach flavour {RVT LVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

# The top reads the lane as a hardened block
if {[info exists ::env(LANE_LIBERTY)]} {
    read_liberty $::env(LANE_LIBERTY)
}
