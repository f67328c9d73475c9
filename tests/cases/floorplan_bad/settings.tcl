# ------------------------------------------------------------------
# settings.tcl -- flow settings with signals routed up to M9
# ------------------------------------------------------------------
source flow/settings.tcl
set max_routing_layer M9
