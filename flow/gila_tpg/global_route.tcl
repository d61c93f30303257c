source [file join [file dirname [info script]] .. common padding.tcl]

# layer derating
# met5 is the only horizontal layer over the banks and partitions, and with
# two tracks to a gcell the stock 20% derating leaves it one. On met1 to
# met4 the stock 20% left the band and the channels beside the banks just
# short of capacity, and their overflow spilled over the banks: 3,178
# overflowed gcell edges with 0.2 and 240 with 0.1 on the same clock-tree
# database (run record route-07).
set_global_routing_layer_adjustment met1-met4 0.1
set_global_routing_layer_adjustment met5 0.0

# Clock nets route without the tree's non-default rules. The router dropped
# them one net at a time to relieve congestion and started its rip-up
# iterations again after each, twelve times over (run record place-06).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Antennas are repaired after detailed routing only. After global routing
# the repair's own incremental reroute of the congested top had not ended
# after 13 minutes here and 65 minutes in run route-02, while the detailed
# router's repair follows each of its passes.
rename repair_antennas repair_antennas_stock
proc repair_antennas { args } {
  puts "antenna repair left to detailed routing"
}

# The flow's incremental global routes after repair and power recovery run
# without -allow_congestion, so a pass that is allowed to finish congested
# stopped there (GRT-0116, run record route-01). They get the flag here.
rename global_route global_route_stock
proc global_route { args } {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
