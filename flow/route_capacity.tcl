# Global routing capacity from the global route stage on, for its first route and for every
# incremental route after it, in the global route and ECO stages alike.
#
# Metal2 keeps the reserve that setup.tcl gives, below placement's; the global route stage gives
# the reason.
set_global_routing_layer_adjustment Metal2 $route_metal2_adjustment

# Metal3 keeps half its tracks in reserve from placement on. The edges that route-6's first
# global route left over capacity lay on the horizontal layers, 11 on Metal5, one on Metal3 and
# two on Metal4, one or two wires each, at the corners of strip M's end channels. Metal3 runs the
# same way as Metal5.
set_global_routing_layer_adjustment Metal3 0.25
