# bank clock trim
# The repairs after the tree move the read registers' clocks, so each
# clock pin's delay chain is set again here: shortened at the slow corner while
# the pin stays 0.3 ns behind its read registers, and padded with delay or
# clkbuf_2 cells at either corner where it is less than 0.3 ns (slow) or 0.15 ns
# (fast) behind. The margins cover the estimates: on one database the
# global route's parasitics put bank 2 0.275 ns behind at slow and the
# placement's 0.057 ns before.
source [file join [file dirname [info script]] bank_clock.tcl]

set trim_remove [expr {$::env(CORNERS) eq "slow"}]
set trim_margin [expr {$trim_remove ? 0.3 : 0.15}]
set trim_fast_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set trim_delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1]
set block [ord::get_db_block]

proc trim_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the delay cell that drives a clock pin's driver, if it is one
proc trim_last_stage { name driver } {
  set net [[$driver findITerm A] getNet]
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    return NULL
  }
  set stage [$source getInst]
  if {![string match "${name}_delay*" [$stage getName]]} {
    return NULL
  }
  return $stage
}

set trimmed 0
set added 0
foreach {bank port} {0 0 0 1 1 0 1 1 2 0 2 1 3 0 3 1 4 0 4 1 5 0 5 1 6 0 6 1 7 0 7 1} {
  set name bank${bank}_clk$port
  set driver [$block findInst ${name}_driver]
  if {$driver eq "NULL"} {
    utl::error FLW 843 "bank $bank port $port has no clock driver"
  }
  set behind [port_behind $bank $port]
  set first $behind
  set removed 0
  set swapped 0

  # trim
  while {$trim_remove} {
    set stage [trim_last_stage $name $driver]
    if {$stage eq "NULL"} {
      break
    }
    set stage_name [$stage getName]
    set stage_delay [expr {[trim_arrival $stage_name/X] - [trim_arrival $stage_name/A]}]
    if {$behind - $stage_delay < $trim_margin} {
      # a faster last cell where a whole one is too much
      set master [$stage getMaster]
      if {$master ne $trim_fast_master && [$stage swapMaster $trim_fast_master]} {
        parasitics
        set faster [port_behind $bank $port]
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
    set behind [port_behind $bank $port]
  }

  # pad
  # A delay cell goes in where the pin is more than 0.25 ns short of the
  # margin: on the global route of run gila_tpg-route-15 one pin came
  # 0.673 ns before its registers, beyond three clkbuf_2.
  set pads 0
  while {$behind < $trim_margin && $pads < 6} {
    set index 1
    while {[$block findInst "${name}_pad$index"] ne "NULL"} {
      incr index
    }
    set pad_master [expr {$trim_margin - $behind > 0.25 ? $trim_delay_master : $trim_fast_master}]
    set pad [odb::dbInst_create $block $pad_master ${name}_pad$index]
    set pad_net [odb::dbNet_create $block ${name}_pad${index}_net]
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
    set behind [port_behind $bank $port]
  }
  puts [format "bank trim %s: bank %d port %d, %d delay cells taken out, %d made faster, %d cells added, clock pin %.3f ns behind the read registers, %.3f before" \
    $::env(CORNERS) $bank $port $removed $swapped $pads $behind $first]
  if {$behind < 0.0} {
    utl::error FLW 844 "bank $bank port $port is clocked [format %.3f [expr {-$behind}]] ns before a read register"
  }
  if {$behind < $trim_margin} {
    utl::warn FLW 845 "bank $bank port $port is only [format %.3f $behind] ns behind its read registers after six added cells"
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
