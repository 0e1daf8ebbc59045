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

# A data readout that waits for a transform pass. The main bench's runs are already past their 40 s, so it runs
# apart, and a release does not count it.
[[extra_bench]]
top = "fhgw_top_tb"
files = ["tb/common/stream_checker.sv", "tb/common/apb_checker.sv", "tb/top/fhgw_top_tb.sv"]
plusargs = ["+case=top_readout_wait +stall_slot=21000 +stall_cycles=57900"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "APB access handshake, each level taken by a two-flop synchronizer in the other domain. An APB reset drops the request, and the core then finishes a started access without acknowledging it and starts none until it has seen the request low. A core reset drops the acknowledge, which the APB side may take or miss, and either ends the access with the core's answer or with an error"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second", "u_core_reset_apb.u_first", "u_core_reset_apb.u_second"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_first", "u_apb_reset.u_second", "u_apb_reset_core.u_first", "u_apb_reset_core.u_second"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released by a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*"]
reason = "the held access changes only at a pclk edge that raises the request or at an APB reset, and the core takes it when it starts the access, within three clk cycles of the edge that raised the request and so before the next pclk edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_rdata", "u_apb_bridge.core_error"]
reason = "the core's answer has no reset and changes only at the clk edge at which an access ends in the core, and no access ends while an earlier acknowledge is up or still in the APB side's synchronizer. The APB side takes the answer only after the synchronized acknowledgement, so it gets the core's own answer even when a core reset drops that acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.shadow_*", "u_apb_slave.g_lane_word[*].word"]
to = ["u_apb_bridge.commit_*"]
reason = "the shadow table changes only at the pclk edge that ends a shadow write or at an APB reset, and the core takes it when it starts an access, within three clk cycles of the edge that raised the request, while APB runs no other access and before the next pclk edge. An accepted commit copies this taken table, not the shadow registers"
