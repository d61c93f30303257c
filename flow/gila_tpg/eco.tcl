# Timing repair on the routed top, one corner a session (eco.sh runs the
# slow corner, then the fast one). With both corners loaded the AXI clock's
# latency mixes them, and the flow's repair after the tree chased hold misses
# of several nanoseconds that a session with one corner does not show (run
# record place-06). The slow session repairs slew, capacitance and setup,
# and both repair hold. Only new and resized cells move, and only the nets
# whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set corner $::env(ECO_CORNER)
set block [ord::get_db_block]

proc report_state { when } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "eco $::corner $when:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -format end
}
report_state before

# masters of every instance before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# new and resized cells move, the rest stay
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $corner: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$corner.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
repair_antennas -iterations 5 -ratio_margin 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_${corner}_antennas.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_state after
write_db $::env(ECO_OUTPUT)
