# LIBERTY AT THE SLOW AND FAST CORNERS
# Repair after the clock tree sees both corners at once. Of the SLVT cells only the buffers and inverters are
# read, for the clock trees. The memories have a typical view only, which stands at
# both corners, and the top reads each corner's own view of the lane.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

define_corners slow fast
foreach corner {slow fast} code {SS FF} {
    foreach flavour {RVT LVT} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_SLVT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/fakeram_256x128.lib
    read_liberty -corner $corner $library_dir/fakeram_256x64.lib
    if {[info exists ::env(LANE_VIEWS)]} {
        read_liberty -corner $corner $::env(LANE_VIEWS)/fhgw_lane_[string tolower $code].lib
    }
}
