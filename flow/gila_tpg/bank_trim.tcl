# bank clock trim
# The clock-tree stage hangs each bank behind a chain of delay cells until it
# is no earlier than its latest read register at the slow corner. The
# repairs after the tree move the read registers' clocks: on the global
# route of run gila_tpg-route-12b bank 5 was left 1.27 ns behind its latest
# read register at the slow corner, time that the read path loses, and on
# that of run gila_tpg-route-13 bank 4 came 0.028 ns before its latest one
# at the fast corner. At the slow corner the last delay cell of a chain is
# taken out, or made a faster cell, while the bank stays 0.1 ns behind every
# read register of its own. At either corner a bank that is not that far
# behind (0.05 ns at the fast corner) gets a clkbuf_2 ahead of its driver,
# up to three.
set trim_remove [expr {$::env(CORNERS) eq "slow"}]
set trim_margin [expr {$trim_remove ? 0.1 : 0.05}]

proc trim_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc trim_latest_register { bank } {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_cells -hierarchical "u_read$bank/*"] -filter "name == CLK"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set block [ord::get_db_block]
set trim_fast_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set trimmed 0
set added 0
for {set bank 0} {$bank < 8} {incr bank} {
  set driver [$block findInst "bank${bank}_clk_driver"]
  if {$driver eq "NULL"} {
    utl::error FLW 840 "bank $bank has no clock driver"
  }
  set stages 0
  while {[$block findInst "bank${bank}_clk_delay[expr {$stages + 1}]"] ne "NULL"} {
    incr stages
  }
  set latest [trim_latest_register $bank]
  set bank_arrival [trim_arrival "u_bank$bank/u_sram/clk0"]
  set first_arrival $bank_arrival
  set before $stages

  # trim
  while {$trim_remove && $stages > 0} {
    set stage [$block findInst "bank${bank}_clk_delay$stages"]
    set stage_delay [expr {[trim_arrival "bank${bank}_clk_delay$stages/X"] - [trim_arrival "bank${bank}_clk_delay$stages/A"]}]
    if {$bank_arrival - $stage_delay < $latest + $trim_margin} {
      # a faster last cell where a whole one is too much
      set master [$stage getMaster]
      $stage swapMaster $trim_fast_master
      parasitics
      set faster [trim_arrival "u_bank$bank/u_sram/clk0"]
      if {$faster < [trim_latest_register $bank] + $trim_margin} {
        $stage swapMaster $master
        parasitics
      } else {
        set bank_arrival $faster
        incr trimmed
      }
      break
    }
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    [$driver findITerm A] connect $input
    incr stages -1
    incr trimmed
    parasitics
    set latest [trim_latest_register $bank]
    set bank_arrival [trim_arrival "u_bank$bank/u_sram/clk0"]
  }

  # pad
  set pads 0
  while {$bank_arrival < $latest + $trim_margin && $pads < 3} {
    incr pads
    set name "bank${bank}_clk_pad_$::env(CORNERS)_$pads"
    set pad [odb::dbInst_create $block $trim_fast_master $name]
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$pad findITerm A] connect $input
    [$pad findITerm X] connect $pad_net
    [$driver findITerm A] connect $pad_net
    incr added
    parasitics
    set latest [trim_latest_register $bank]
    set bank_arrival [trim_arrival "u_bank$bank/u_sram/clk0"]
  }
  puts [format "bank trim %s: bank %d from %d to %d delay cells and %d added, clock pins from %.3f to %.3f ns, latest read register at %.3f ns" \
    $::env(CORNERS) $bank $before $stages $pads $first_arrival $bank_arrival $latest]
  if {$bank_arrival < $latest} {
    utl::error FLW 841 "bank $bank is clocked before its read registers"
  }
}
puts "bank trim $::env(CORNERS): $trimmed delay cells taken out or made faster, $added added"
