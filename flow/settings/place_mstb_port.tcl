# Port partition placement

set place_density 0.62
set place_overflow 0.1
set routing_layers M2-M6
set clock_routing_layers M4-M6
set routing_adjustment 0.25
set place_padding 1
set detail_padding 0
set place_routability 1
set channel_ports {}
