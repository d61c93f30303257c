# detailed routing of the top
# DETAILED_ROUTE_END_ITERATION = 14 stops the router after its iteration 14,
# the 15th, so that a routed database and its sign-off fit a working day.
# The router has not reached zero violations on the top: 1,454 after 13
# iterations in 2 h 54 min (run record route-09). Antennas are repaired on
# the global route (global_route.tcl), because the repair after detailed
# routing runs the router again from its first iteration.
gila_tpg-route: export DETAILED_ROUTE_END_ITERATION := 14
gila_tpg-route: export SKIP_ANTENNA_REPAIR_POST_DRT := 1
