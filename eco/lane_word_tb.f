rtl/lane/lane_types.sv
-y rtl/common
-y rtl/lane
-y rtl/top
-y tb/models
+libext+.sv+.v
eco/lane_word_tb.sv
