include = "signoff/fhgw_top.limits.toml"
design = "designs/fhgw_top.json"

# The routed lane's views; an early run takes those of the placed lane (-D lane_views=build/lane).
[vars]
lane_views = "build/views"

[files]
synth = "build/top/synth.v"
def = "build/top/6_final.def"
gds = "build/views/fhgw_top.gds"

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
lef = "$lane_views/fhgw_lane.lef"
gds = "build/views/fhgw_lane.gds"
lib = { slow = "$lane_views/fhgw_lane_ss.lib", typical = "$lane_views/fhgw_lane_tt.lib", fast = "$lane_views/fhgw_lane_ff.lib" }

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
