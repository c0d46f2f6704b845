# ROUTING LAYERS
# Wires between the centre and the key channels cross the key macros on M5 and M6 alone. The stock
# reserve of 25% is kept on M2 and M3, where pin access takes tracks, and cut to 15% on M4 and to 10%
# on M5 and M6.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M6 0.10
set_routing_layers -signal M2-M6 -clock M5-M6
