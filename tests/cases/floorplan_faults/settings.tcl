# Flow settings with signal routing on the power mesh's layers
set_routing_layers -signal M2-M9
