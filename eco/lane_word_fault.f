-f eco/lane_word_tb.f
+flip_lane=6
