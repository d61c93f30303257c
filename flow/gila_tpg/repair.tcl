# Timing repair of the top, one corner and one mode a session (repair.sh
# runs them in turn). With both corners loaded the AXI clock's latency mixes
# them, and the flow's repair chased hold misses of several nanoseconds that
# a session with one corner does not show (run record place-06).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_INPUT)
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set session "$::env(REPAIR_STEP) $::env(CORNERS) $::env(REPAIR_MODE)"
# The kit's cells that the flow bars, among them probe_p_8 and probec_p_8,
# whose metal on every layer cut a cell off the supply grid (PSM-0069) and
# opened a crossbar net in run gila_tpg-route-13.
set_dont_use $::env(DONT_USE_CELLS)

# parasitics from placement after the tree, from the global route after it
set routed [grt::have_routes]
proc parasitics {} {
  if {$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
parasitics

proc report_state { when } {
  puts "repair $::session $when:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] .. common padding.tcl]
if {$routed} {
  global_route -start_incremental
}

switch $::env(REPAIR_STEP) {
  bank {
    source [file join [file dirname [info script]] bank_trim.tcl]
  }
  setup {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    # The repaired nets are legalized and routed before the timing repair,
    # as in the flow's own repair after global routing. In one incremental
    # round the global router's edge usage underflowed at the first timing
    # move on the global route of run gila_tpg-route-17 (GRT-0229, usage
    # 65535).
    if {$routed} {
      detailed_placement
      global_route -end_incremental -allow_congestion
      global_route -start_incremental
    }
    parasitics
    repair_timing -setup -setup_margin 0.0 -skip_last_gasp
  }
  hold {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
  }
}

detailed_placement
check_placement
if {$routed} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_STEP)_$::env(CORNERS)_$::env(REPAIR_MODE).rpt
}
parasitics
if {$::env(REPAIR_STEP) eq "bank"} {
  bank_trim_check
}
report_state after
write_db $::env(REPAIR_OUTPUT)
