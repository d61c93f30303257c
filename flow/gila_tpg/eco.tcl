# Timing repair on the routed top, one corner a session (eco.sh runs the
# slow corner, then the fast one). With both corners loaded the AXI clock's
# latency mixes them, and the flow's repair after the tree chased hold misses
# of several nanoseconds that a session with one corner does not show (run
# record place-06). The slow session repairs slew, capacitance and setup,
# and both repair hold. Only new and resized cells move, and only the nets
# whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_checks.tcl]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set corner $::env(ECO_CORNER)
# the kit's cells that the flow bars (probe cells among them), as in repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The resizer times the nets it changes on placement estimates; left to
# itself on a routed database it reroutes them through the incremental global
# router, which stopped on the top's few overflowed gcell edges (GRT-0232).
# Every other net keeps the parasitics that eco_extract.tcl wrote from this
# database in a session of its own, which also reports the slack before.
# Fillers go before the estimator starts: removed after it, they left it
# inconsistent and the fast session stopped at its first repair (EST-0104,
# run record eco-03).
remove_fillers
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
puts "eco $corner before the repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# masters of every instance, and the pins of every signal net, before the
# repair
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

if {$corner eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "eco $corner after the repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# new and resized cells move, the rest stay
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that moved count as changed too: nets whose cells only moved kept
# their old wires, which then missed a pin, and the router stopped on them
# (DRT-0206, run record eco-05).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
puts "eco $corner: [llength $changed] cells added or resized"

# wires of the nets on the changed cells, which the router lays again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
# Nets that the repair joined, split or made: when a buffer goes, its two
# nets become one, whose wire then holds a diagonal step between the old
# buffer's pins, which the detailed router refuses (DRT-1010).
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    dict set rerouted $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $corner: [dict size $touched] nets to route again"

# Guides for the nets to route again only: every other net keeps the
# route stage's guides, which its wires follow, and the detailed router lays
# only the nets without wires. Fresh guides for every net made the router
# start again on the whole top (9,828 violations after its first iteration,
# run record eco-03); with these it started from 7,913 (run record eco-05).
# The incremental global router stopped on the few overflowed gcell edges
# of route-16 while the resizer ran (GRT-0232).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment met1-met4 0.1
set_global_routing_layer_adjustment met5 0.0
# The nets go to the global router as database objects. set_nets_to_route
# looks a list of names up in the timer, which found none of the 222 names
# with escaped brackets among the 398 (run record eco-05, trial eco-07): those
# nets kept their old guides, and two new nets of repair buffers got none and
# were left open.
# Only nets whose pins changed get new guides, and the nets of cells that
# were only resized or moved are laid again along the route stage's guides.
# New guides for all 398 nets of trial eco-08 moved wires onto bank 3's
# corner and cost hold on a scan path (run record eco-06); with 106 new
# guides the router ended at 135 violations against 227 (run record eco-07).
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  grt::add_net_to_route $net
}
puts "eco $corner: [dict size $rerouted] nets with new guides"
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_$corner.rpt

check_nets [dict values $touched] guides has_guides

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$corner.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_nets [$block getNets] wires has_wire

# Antennas are counted, not repaired. On run route-10 repair_antennas placed
# 8,449 diodes, moved 35,254 cells, and the router then refused the guides
# (DRT-0352, run record eco-02). With the other cells locked it put 1,084
# diodes on route-17, and the router stood at 1,876 violations after nine
# iterations (run record eco-05).
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_$corner.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
