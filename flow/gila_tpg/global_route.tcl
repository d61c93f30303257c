source [file join [file dirname [info script]] .. common padding.tcl]

# layer derating
# met5 is the only horizontal layer over the banks and partitions, and with
# two tracks to a gcell the stock 20% derating leaves it one. The channels
# between the banks carry the links' and read logic's wires from the west
# margin to the band, and with 20% or more on met1 to met4 they spilled over
# the banks: 3,178 overflowed gcell edges with 0.2 and 240 with 0.1 (run
# record route-07), 45,310 with 0.6, 0.45, 0.2 and 0.15 on the same
# database, and region adjustments over the crossbar gave the router
# capacities above the layers' own (run record route-11).
set_global_routing_layer_adjustment met1-met4 0.1
set_global_routing_layer_adjustment met5 0.0

# The flow's antenna repair runs here, ahead of the timing repair on the
# global route, so that the diodes' load is repaired with the rest. On a
# route that still overflowed it stopped in its own incremental route
# (GRT-0232 after 1,581 diodes, run record route-12). On the global route of
# trial slew-01, with no overflow, it took 1,405 nets to 15 with 2,065
# diodes in 96 s.
