include = "signoff/fhgw_top.limits.toml"
design = "designs/fhgw_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fhgw_lane"
lef = "build/lane/fhgw_lane.lef"
gds = "build/lane/fhgw_lane.gds"
lib = { slow = "build/lane/fhgw_lane_SS.lib", typical = "build/lane/fhgw_lane_TT.lib", fast = "build/lane/fhgw_lane_FF.lib" }

# Scan ports carry nothing in func mode, so they get a token 90 ps of outside delay.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.09]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
