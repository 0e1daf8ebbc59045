# SUPPLY SETTINGS SHARED BY BOTH LEVELS
# The top's M8 straps sit at the spine's centre line plus whole pitches (VDD) and half pitches (VSS), so they
# are symmetric about it and both lane rows see their straps at the same lane-local heights.
set m8_pitch 10.0
set m8_width 1.6
set spine_height 40.0
set supply_volts 0.70

# Lane grid
# The memories draw 1.5 W/mm2 over the data-store band, so the M5 straps run at 2.7 um, which gives each
# memory five or six straps of each net even where one misses its edge.
set lane_m5_width 0.12
set lane_m5_spacing 0.072
set lane_m5_pitch 2.7
set lane_m5_offset 0.3

# Memory power for the drop estimates, in watts
set memory_power {fakeram_256x128 0.003 fakeram_256x64 0.0015}
