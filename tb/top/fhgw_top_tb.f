rtl/lane/lane_types.sv
-y rtl/common
-y rtl/lane
-y rtl/top
-y tb/models
+libext+.sv+.v
tb/common/stream_checker.sv
tb/common/apb_checker.sv
tb/top/fhgw_top_tb.sv
