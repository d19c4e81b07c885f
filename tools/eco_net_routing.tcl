# the router's layer setting per net, for the nets that a metal-only ECO rewires, so that the change
# keeps to the masks that it names
set_net_routing -layers $::eco_net_layers $::eco_net_names
