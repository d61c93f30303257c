source [file join [file dirname [info script]] regions.tcl]

# bank clocks
# Each clock pin of a bank has a driver and delay chain of its own, fed from
# the read clock gate above its port's latest read register, so that the pin
# comes no earlier than that register at the slow corner: the macro holds its
# read data only until just after its next rising edge.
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

# long clock nets
# The tree under the read clock gates reaches 16 gates and their delay
# buffers spread over the die, and one of its nets ran 4 mm with nine
# clkbuf_16 loads: 1.57 ns of slew at the slow corner against the 1.0 ns
# limit, 21 clock pins over it. Buffering clock wires longer than 600 um
# cleared every clock pin in a trial on the clock tree of run route-12b.
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement

# read registers to the core's mean arrival
# Each read clock gate stands on a leaf of the tree, so its registers come
# a gate and a subtree after the core's registers: 0.92 ns at the slow
# corner on the routed top, against sign-off's 500 ps at port registers
# with macros (run record signoff-03). Each gate is moved up the tree to the
# nearby net that arrives earlier by its registers' excess. The banks are hung
# on the gates' new nets below, so each stays behind its read registers.
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc output_arrival { net } {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[llength $pin] == 0} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# register clock pins below a net, through the tree's buffers
proc clock_sinks { net } {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[string match *clkbuf* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

set core_mean [mean_clock_arrival clk slow]
set tree_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" && [string match clknet_* $name] &&
      ![string match *u_read* $name] && ![string match *aclk* $name]} {
    lappend tree_nets $net
  }
}
set reach [ord::microns_to_dbu 400]
foreach gate [$block getInsts] {
  if {![regexp {^u_read\d+/u_read_[ab]_gate/u_cell} [$gate getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
  set excess [expr {[mean_arrival $registers] - $core_mean}]
  set current [output_arrival [$clock_pin getNet]]
  set target [expr {$current - $excess}]
  lassign [$gate getLocation] gate_x gate_y
  set best [list [expr {abs($excess)}] [$clock_pin getNet] $current]
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      continue
    }
    set arrival [output_arrival $net]
    if {$arrival ne "" && abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net $arrival]
    }
  }
  lassign $best miss net arrival
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts [format "read clock gate %s: %d registers %.3f ns from the core, on %s at %.3f ns (target %.3f)" \
    [$gate getName] [llength $registers] $excess [$net getName] $arrival $target]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[regexp {^u_bank(\d+)/u_sram$} [$inst getName] -> bank]} {
    set registers [get_pins -of_objects [get_cells -hierarchical "u_read$bank/*"] -filter "name == CLK"]
    puts [format "bank %d read registers: mean %.3f ns against %.3f ns for the core" \
      $bank [mean_arrival $registers] [mean_clock_arrival clk slow]]
  }
}

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1]
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

source [file join [file dirname [info script]] bank_clock.tcl]

# the read clock gate above a register's clock pin, through the tree's
# buffers
proc read_gate_of { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    if {[$iterm getNet] eq "NULL"} {
      return NULL
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^u_read\d+/u_read_[ab]_gate/u_cell} [$inst getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
}

# One driver and delay chain for each clock pin, from the read clock gate
# of the port's latest read register, so that the pin and that register
# share the tree down to the gate. The pins stand at opposite corners of the
# macro, and one driver at the read gate for both was routed round bank 3
# in 2.9 mm and read 1.956 ns of slew at the slow corner against the 1 ns
# limit (run gila_tpg-signoff-04). Taken from the gate nearest the pin, a
# chain came 0.673 ns before its registers on the global route, from
# 0.095 ns after them with placement parasitics (run gila_tpg-route-15).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  regexp {u_bank(\d+)} [$inst getName] -> bank
  foreach port {0 1} {
    set latest {}
    set gate NULL
    foreach pin [bank_read_registers $bank $port] {
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq {} || $arrival > $latest} {
        set latest $arrival
        set gate [read_gate_of $pin]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 830 "no read clock gate above the read registers of bank $bank port $port"
    }
    set leaf [[$gate findITerm CLK] getNet]
    set location [$gate getLocation]

    set name bank${bank}_clk$port
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $driver_master ${name}_driver]
    $driver setLocation {*}$location
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $leaf
    [$driver findITerm X] connect $net
    [$inst findITerm clk$port] connect $net

    set stages 0
    while {1} {
      estimate_parasitics -placement
      set behind [port_behind $bank $port]
      if {$behind >= 0.0 || $stages == 8} {
        break
      }
      incr stages
      set stage [odb::dbInst_create $block $delay_master ${name}_delay$stages]
      set stage_net [odb::dbNet_create $block ${name}_stage$stages]
      $stage_net setSigType CLOCK
      $stage setLocation {*}$location
      $stage setPlacementStatus PLACED
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $stage_net
      [$stage findITerm A] connect $leaf
      [$stage findITerm X] connect $stage_net
      set leaf $stage_net
    }
    puts [format "bank %d port %d: from %s, %d delay cells, clock pin %.3f ns behind the read registers" \
      $bank $port [$gate getName] $stages $behind]
    if {$behind < 0.0} {
      utl::warn FLW 831 "bank $bank port $port is clocked before its read registers"
    }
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
# Setup only. With both corners loaded, the AXI clock's early latency at the
# slow corner is taken from the fast corner up to its gate, so hold read
# here is wrong. In run gila_tpg-route-16 the core reset from the AXI clock
# read 1.28 ns short of hold at slow (1.37 ns to spare with the slow corner
# alone), and the two delay cells put in for it cost its path into the
# partitions 2.4 ns of setup. Hold is repaired by repair.sh, one corner a
# session, in the next stage.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
