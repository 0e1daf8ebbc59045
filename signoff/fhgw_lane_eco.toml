include = "signoff/fhgw_lane.limits.toml"
design = "eco/fhgw_lane_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# One budget for all eight placements: the top's side of each lane port gets 40% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3616]
output_ns = [0.0, 0.3616]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
