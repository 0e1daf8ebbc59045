rtl/lane/lane_types.sv
-y rtl/common
-y rtl/lane
-y tb/models
+libext+.sv+.v
tb/common/stream_checker.sv
tb/lane/fhgw_lane_tb.sv
