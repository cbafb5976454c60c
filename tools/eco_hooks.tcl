# HOOKS OF A METAL-ONLY FIX
# The ECO stages read this file in place of pnr_hooks.tcl, so that the release 2.1 stages
# keep their stamps.
source [file join [file dirname [info script]] pnr_hooks.tcl]

# The touched nets are routed without timing, so that the antenna cure adds no repeaters,
# and antennas are cured with metal bridges alone.
set ::tool_args(eco_detailed_route) {-no_timing -bridge_antennas}

# The router takes set_routing_layers for its global routes alone and may still lay detailed
# wires above them. set_net_routing holds the touched nets to the layers in both.
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
