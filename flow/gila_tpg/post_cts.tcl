source [file join [file dirname [info script]] regions.tcl]

# bank clocks
# Each bank is clocked from the tree's leaf that feeds its read clock gates,
# through delay cells until its clock pins are no earlier than the latest of
# its read registers at the slow corner, because the macro holds its read
# data only until just after its next rising edge.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# From here on the test controls are held in their functional state. With
# both corners loaded, the AXI clock's latency mixes them (slow delays in
# the fast corner's clock path), and paths from scan_en and test_mode to the
# AXI registers read up to 11 ns short, which repair would have padded. The
# scan paths into SCD pins are timed with scan_en held as well.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_net [[$block findBTerm clk] getNet]

proc latest_read_register { bank } {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_cells -hierarchical "u_read$bank/*"] -filter "name == CLK"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  regexp {u_bank(\d+)} [$inst getName] -> bank
  set gate [$block findInst "u_read$bank/u_read_a_gate/u_cell"]
  if {$gate eq "NULL"} {
    utl::error FLW 830 "no read clock gate for bank $bank"
  }
  set leaf [[$gate findITerm CLK] getNet]
  set location [$gate getLocation]

  set net [odb::dbNet_create $block "bank${bank}_clk"]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block $driver_master "bank${bank}_clk_driver"]
  $driver setLocation {*}$location
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $leaf
  [$driver findITerm X] connect $net
  foreach pin {clk0 clk1} {
    [$inst findITerm $pin] connect $net
  }

  set stages 0
  while {1} {
    estimate_parasitics -placement
    set bank_arrival [get_property [get_pins "u_bank$bank/u_sram/clk0"] arrival_max_rise]
    set register_arrival [latest_read_register $bank]
    if {$bank_arrival >= $register_arrival || $stages == 6} {
      break
    }
    incr stages
    set stage [odb::dbInst_create $block $delay_master "bank${bank}_clk_delay$stages"]
    set stage_net [odb::dbNet_create $block "bank${bank}_clk_stage$stages"]
    $stage_net setSigType CLOCK
    $stage setLocation {*}$location
    $stage setPlacementStatus PLACED
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $stage_net
    [$stage findITerm A] connect $leaf
    [$stage findITerm X] connect $stage_net
    set leaf $stage_net
  }
  puts [format "bank %d: %d delay cells, clock pins at %.3f ns, latest read register at %.3f ns" \
    $bank $stages $bank_arrival $register_arrival]
  if {$bank_arrival < $register_arrival} {
    utl::warn FLW 831 "bank $bank is clocked before its read registers"
  }
}

# AXI clock gate
# The tree builder strings delay buffers in front of the AXI clock gate. With
# both corners loaded the AXI registers' latency mixes the corners, and a
# mean taken here read 5.8 ns while a session with the slow corner alone put
# them at 8.33 ns against 5.31 ns for the core registers (run record
# place-06). Every buffer of the string is therefore taken out, which leaves
# the gate on its leaf of the tree like any core register.
set gate_clock [[$block findInst u_aclk_gate/u_cell] findITerm CLK]
set removed 0
while {1} {
  set buffer [[$gate_clock getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![string match *delaybuf* [[$buffer getInst] getName]]} {
    break
  }
  remove_buffers [[$buffer getInst] getName]
  incr removed
}
estimate_parasitics -placement
puts [format "aclk: %d delay buffers removed, registers at %.3f ns against %.3f ns for clk, both corners loaded" \
  $removed [mean_clock_arrival aclk slow] [mean_clock_arrival clk slow]]

global_connect

# repair after the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
