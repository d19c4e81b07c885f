# the router's layer setting per net, for the clock trunk nets that flow/clock_trunks.tcl finds;
# set_routing_layers -clock left the trunk guides unchanged in this router
set_net_routing -layers $::clock_trunk_layers $::clock_trunk_nets
