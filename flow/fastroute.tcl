set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
# Clock nets that reach no register or macro clock pin (trunks, group trees and the upper
# levels of the builder's trees) go on Metal4 and Metal5, whose wires have about a quarter
# of the resistance of the flow's average clock wire.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
