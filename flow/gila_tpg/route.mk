# detailed routing of the top
# DETAILED_ROUTE_END_ITERATION = 14 stops the router after its iteration 14,
# the 15th, so that a routed database and its sign-off fit a working day.
# The router has not reached zero violations on the top: 475 after 14
# iterations in 2 h 8 min (run record route-17). Antennas are repaired on
# the global route (global_route.tcl). The repair after detailed routing
# took route-16's antenna nets from 454 to 74, but the router then started
# again from 19,132 violations and stood at 5,714 after three iterations
# (run record route-17), so it waits for a route that ends near zero.
gila_tpg-route: export DETAILED_ROUTE_END_ITERATION := 14
gila_tpg-route: export SKIP_ANTENNA_REPAIR_POST_DRT := 1
