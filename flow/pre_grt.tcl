# Before global routing: layer adjustments that keep the router's guides
# off M2 and M3 (PRE_GLOBAL_ROUTE_TCL)
#
# With the platform's flat 0.25 on M2 to M7, the full pass's guides put
# 226,923 of 799,702 units of demand on M2 and used M5 to M7 for 14% of
# their capacity or less; detailed routing then spent 63 minutes at
# 8 threads on its first pass and ended it with 30,689 violations, 64% of
# them on M2 (end-of-line keep-out, shorts, spacing). Set here,
# and not at the floorplan, the adjustments change the routing guides only:
# the placer's routability model keeps the platform's values.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15

# no placement padding in the channels between SRAMs, for the stage's
# legalizations after its repairs
source [file join [file dirname [info script]] channels.tcl]
