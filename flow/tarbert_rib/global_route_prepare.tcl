# The lanes beside the keep-out carry most of the north partitions' links on the vertical layers. Those
# layers keep more of their tracks for the router, which else led these links round the lanes and added
# up to 100 ps to the clock and data wires there.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}

# clock trunks on the upper layers, signals on all of the level's own
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# slew margin of the repair that follows global routing
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# every switching port gets a buffer of its own, which repair leaves in place
source [file join [file dirname [info script]] port_buffers.tcl]

# the repair that follows sees the test modes too
source [file join [file dirname [info script]] modes.tcl]
