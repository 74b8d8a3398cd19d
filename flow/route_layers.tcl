# ============================================================================
# route_layers.tcl -- global-route capacity held back on each layer
# ============================================================================
#
# Sourced by the global route stage and by the ECO stages, whose
# incremental global routes must see the same capacities.
#
# Every cell pin is reached from M2 through V1, and the first pass of r14's
# detailed route left 20,302 markers, 12,937 of them on M2 (7,383
# end-of-line keep-outs, 2,432 rechecks, 1,598 shorts, 1,524 end-of-line),
# with a plain 0.25 held back on M2 to M7. Holding back 0.6 of M2, 0.45 of
# M3, 0.2 of M4 and 0.15 above leaves M2's tracks to pin access and moves
# the global routes up: on the same tree database (run r14's placement with
# the committed tree stage), M2 demand fell from 205,303 to 124,681 and the
# total wirelength from 562.9 to 548.8 mm, still without overflow
# (runs/r15_rebuild.rst).
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
