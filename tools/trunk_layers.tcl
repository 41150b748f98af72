# Router hook: clock trunks found by flow/route.tcl are held to the trunk layers
set_net_routing -layers [join $::clock_trunk_layers -] $::clock_trunk_nets
