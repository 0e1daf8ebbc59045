include = "signoff/fhgw_lane.limits.toml"
design = "eco/fhgw_lane_eco.json"

# The layout ECO's outputs (make eco-lane, eco-lane-views); synth is the netlist of the patched RTL, whose cones
# the ECO copied into the frozen database.
[files]
synth = "build/eco/lane/synth.v"
def = "build/eco_lane/6_final.def"
gds = "build/eco_views/fhgw_lane.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO's new flops are scan flops stitched into the frozen chains by the layout ECO"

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

# The ECO keeps the frozen lane's ports, the shapes and order of their pins and the outline, so that the eight
# placements in the frozen top take it unchanged. Placement, clock tree and wiring change where the ECO adds cells
# and are not held here.
[frozen]
start = "build/lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
