# Global routing preparation

# Leave global routing more of M4 and M6. The pins of the slice memories and
# register files are reached on M4 at their edges, and M6 is the only
# horizontal signal layer over the macros. At the platform's 25% on every
# layer, both overflowed at the macro pin edges.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.15

# Time both modes again, so that repair on the global routes keeps the hold
# of shift mode too
source [file dirname [file normalize [info script]]]/modes.tcl
