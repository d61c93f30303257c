# bank clock trim
# The repairs after the tree move the read registers' clocks, so each
# bank's delay chain is set again here: shortened at the slow corner while
# the bank stays 0.3 ns behind its read registers, and padded with clkbuf_2
# cells at either corner where it is less than 0.3 ns (slow) or 0.15 ns
# (fast) behind. The margins cover the estimates: on one database the
# global route's parasitics put bank 2 0.275 ns behind at slow and the
# placement's 0.057 ns before.
source [file join [file dirname [info script]] bank_clock.tcl]

set trim_remove [expr {$::env(CORNERS) eq "slow"}]
set trim_margin [expr {$trim_remove ? 0.3 : 0.15}]
set trim_fast_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set block [ord::get_db_block]

proc trim_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the delay cell that drives the bank's clock driver, if it is one
proc trim_last_stage { bank driver } {
  set net [[$driver findITerm A] getNet]
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    return NULL
  }
  set stage [$source getInst]
  if {![string match "bank${bank}_clk_delay*" [$stage getName]]} {
    return NULL
  }
  return $stage
}

set trimmed 0
set added 0
for {set bank 0} {$bank < 8} {incr bank} {
  set driver [$block findInst "bank${bank}_clk_driver"]
  if {$driver eq "NULL"} {
    utl::error FLW 843 "bank $bank has no clock driver"
  }
  set behind [bank_behind $bank]
  set first $behind
  set removed 0
  set swapped 0

  # trim
  while {$trim_remove} {
    set stage [trim_last_stage $bank $driver]
    if {$stage eq "NULL"} {
      break
    }
    set name [$stage getName]
    set stage_delay [expr {[trim_arrival $name/X] - [trim_arrival $name/A]}]
    if {$behind - $stage_delay < $trim_margin} {
      # a faster last cell where a whole one is too much
      set master [$stage getMaster]
      if {$master ne $trim_fast_master && [$stage swapMaster $trim_fast_master]} {
        parasitics
        set faster [bank_behind $bank]
        if {$faster < $trim_margin} {
          $stage swapMaster $master
          parasitics
        } else {
          set behind $faster
          set swapped 1
          incr trimmed
        }
      }
      break
    }
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    [$driver findITerm A] connect $input
    incr removed
    incr trimmed
    parasitics
    set behind [bank_behind $bank]
  }

  # pad
  set pads 0
  while {$behind < $trim_margin && $pads < 3} {
    set index 1
    while {[$block findInst "bank${bank}_clk_pad$index"] ne "NULL"} {
      incr index
    }
    set name "bank${bank}_clk_pad$index"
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
    incr pads
    incr added
    parasitics
    set behind [bank_behind $bank]
  }
  puts [format "bank trim %s: bank %d, %d delay cells taken out, %d made faster, %d clkbuf_2 added, clock pins %.3f ns behind the read registers, %.3f before" \
    $::env(CORNERS) $bank $removed $swapped $pads $behind $first]
  if {$behind < 0.0} {
    utl::error FLW 844 "bank $bank is clocked [format %.3f [expr {-$behind}]] ns before a read register"
  }
  if {$behind < $trim_margin} {
    utl::warn FLW 845 "bank $bank is only [format %.3f $behind] ns behind its read registers after three clkbuf_2"
  }
}
puts "bank trim $::env(CORNERS): $trimmed delay cells taken out or made faster, $added added"

# order again after legalization and the incremental route
proc bank_trim_check {} {
  for {set bank 0} {$bank < 8} {incr bank} {
    set behind [bank_behind $bank]
    puts [format "bank trim %s: bank %d after routing, %.3f ns behind the read registers" $::env(CORNERS) $bank $behind]
    if {$behind < 0.0} {
      utl::error FLW 846 "bank $bank is clocked [format %.3f [expr {-$behind}]] ns before a read register after the incremental route"
    }
  }
}
