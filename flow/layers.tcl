# ROUTING LAYERS
# Lanes keep to M1 to M5 so that the top can run over them on M6 and M7. M8 and M9 carry power only.
set top_signal_layer [expr {$::env(DESIGN) eq "fhgw_lane" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
