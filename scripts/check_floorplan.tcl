# Holds a placed database and its flow settings to the floorplan and scan
# targets of the Gila-TPG specification, section Floorplan.
#   CHECK_LEVEL=gila_tpg|tower_pair CHECK_DB=placed.odb CHECK_CONFIG=config.mk \
#     openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(CHECK_LEVEL)
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc config_value {name} {
  set channel [open $::env(CHECK_CONFIG)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# The net through buffers and inverters, from a net towards its loads or its
# driver, as far as the first other cell.
proc follow {net direction} {
  for {set step 0} {$step < 20} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} [$master getName]]} {
        continue
      }
      if {$direction eq "load" && [$iterm isInputSignal]} {
        set other [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
        set other [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      } else {
        continue
      }
      if {$other ne "" && [$other getNet] ne "NULL"} {
        set next [$other getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  return $net
}

proc port_net {block name direction} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [follow [$bterm getNet] $direction]
}

# pins on nets beyond the port's buffers, as INSTANCE/PIN
proc port_ends {block name direction} {
  set net [port_net $block $name $direction]
  if {$net eq ""} {
    return {}
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {($direction eq "load" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal])} {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $ends
}

proc check_scan_flops {block} {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e?)df} $name]} {
      incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
      lappend plain [$inst getName]
    }
  }
  if {$scan == 0} {
    fail "no scan flops"
  }
  if {$plain ne {}} {
    fail "[llength $plain] flops without scan, first [lrange $plain 0 4]"
  }
  puts "scan flops: $scan"
}

proc check_chain {block scan_in scan_out} {
  set loads [port_ends $block $scan_in load]
  if {[lsearch -glob $loads */SCD] < 0} {
    fail "$scan_in reaches no scan flop (loads: [lrange $loads 0 3])"
  }
  set drivers [port_ends $block $scan_out driver]
  if {[lsearch -glob $drivers */Q] < 0} {
    fail "$scan_out is not driven by a flop (driver: $drivers)"
  }
}

proc signal_layers_above {block top} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  return $above
}

set db [ord::get_db]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea]]

if {$level eq "tower_pair"} {

  # outline and utilization
  if {![near [expr {$die_x1 - $die_x0}] 650.0 0.01] || ![near [expr {$die_y1 - $die_y0}] 480.0 0.01]} {
    fail "outline [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] um, not 650 x 480"
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lassign $core cx0 cy0 cx1 cy1
  set utilization [expr {100.0 * $cell_area / (($cx1 - $cx0) * ($cy1 - $cy0))}]
  puts [format "utilization: %.1f%%" $utilization]
  if {$utilization < 50.0 || $utilization > 66.0} {
    fail [format "placed utilization %.1f%% outside 50 to 66%%" $utilization]
  }

  # payload and primitive pins on the south edge
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(slot_data|slot_valid|slot_error|tp_data|tp_valid)} $name]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
      if {$y0 > $die_y0 + 0.01} {
        fail "pin $name at y = $y0 um, not on the south edge"
      }
    }
  }

  # scan
  check_scan_flops $block
  check_chain $block scan_in scan_out

  # routing layers
  if {[config_value MAX_ROUTING_LAYER] ne "met4"} {
    fail "MAX_ROUTING_LAYER is '[config_value MAX_ROUTING_LAYER]', not met4"
  }
  set above [signal_layers_above $block met4]
  if {$above ne {}} {
    fail "pins above met4: [lrange $above 0 4]"
  }

} elseif {$level eq "gila_tpg"} {

  set band_west 803.0
  set band_east 1103.0
  set spine {1846.0 2036.0}
  set notch {2036.0 1400.0 3376.0 2206.0}
  set keepout 8.0

  # outline and notch
  if {![near $die_x1 3376.0 0.01] || ![near $die_y1 2206.0 0.01]} {
    fail "bounding box $die_x1 x $die_y1 um, not 3376 x 2206"
  }
  lassign $notch nx0 ny0 nx1 ny1
  set tech [ord::get_db_tech]
  foreach layer {met1 met2 met3 met4 met5} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign [box_um $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] eq $layer && $x0 <= $nx0 && $y0 <= $ny0 && $x1 >= $nx1 && $y1 >= $ny1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "notch not blocked on $layer"
    }
  }
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $nx0 && $y1 > $ny0} {
      fail "instance [$inst getName] in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        lassign [box_um $wire] x0 y0 x1 y1
        if {$x1 > $nx0 + 0.01 && $y1 > $ny0 + 0.01} {
          fail "[$net getName] strap at ($x0, $y0) reaches into the notch"
          break
        }
      }
    }
  }

  # banks: two columns beside the band, port 0 towards it, rows from the south
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_bank(\d+)} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  if {[dict size $banks] != 8} {
    fail "[dict size $banks] banks found, not 8"
  }
  set row_spans {}
  dict for {bank inst} $banks {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set port0 [box_um [[$inst findITerm clk0] getBBox]]
    set port0_x [expr {([lindex $port0 0] + [lindex $port0 2]) / 2}]
    if {$bank % 2 == 0} {
      set orientation MY
      set column_ok [near $x1 $band_west 0.01]
      set facing [expr {$x1 - $port0_x < 2.0}]
    } else {
      set orientation R0
      set column_ok [near $x0 $band_east 0.01]
      set facing [expr {$port0_x - $x0 < 2.0}]
    }
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], not $orientation"
    }
    if {!$column_ok} {
      fail "$name at x = $x0 to $x1 um, not against the band"
    }
    if {!$facing} {
      fail "port 0 of $name does not face the band"
    }
    set top_offset [expr {fmod($y1, 6.9)}]
    if {![near $top_offset 0.8 0.05]} {
      fail [format "%s top edge %.3f um is %.2f um above a multiple of 6.9 um, not 0.8" $name $y1 $top_offset]
    }
    set row [expr {$bank / 2}]
    if {[dict exists $row_spans $row] && [dict get $row_spans $row] ne [list $y0 $y1]} {
      fail "$name is not level with the other bank of row $row"
    }
    dict set row_spans $row [list $y0 $y1]
  }
  set nominal {60.0 300.0 60.0}
  for {set row 0} {$row < 3 && [dict size $row_spans] == 4} {incr row} {
    set channel [expr {[lindex [dict get $row_spans [expr {$row + 1}]] 0] - [lindex [dict get $row_spans $row] 1]}]
    puts [format "channel between bank rows %d and %d: %.2f um" $row [expr {$row + 1}] $channel]
    if {![near $channel [lindex $nominal $row] 1.5]} {
      fail [format "channel between bank rows %d and %d is %.2f um, not %.0f" $row [expr {$row + 1}] $channel [lindex $nominal $row]]
    }
  }
  if {[dict size $row_spans] == 4} {
    if {[lindex [dict get $row_spans 0] 0] < 58.5 || [lindex [dict get $row_spans 3] 1] > $die_y1 - 58.5} {
      fail "bank rows leave less than the 60 um margins"
    }
  }

  # partitions: 2 x 2 beside the spine, plain channels, pins towards the strips
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tower_pair" && [regexp {u_pair(\d+)} [$inst getName] -> pair]} {
      dict set pairs $pair $inst
    }
  }
  if {[dict size $pairs] != 4} {
    fail "[dict size $pairs] partitions found, not 4"
  } else {
    dict for {pair inst} $pairs {
      set name [$inst getName]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {![near [expr {$x1 - $x0}] 650.0 0.01] || ![near [expr {$y1 - $y0}] 480.0 0.01]} {
        fail "$name is not 650 x 480 um"
      }
      set north [expr {$pair < 2}]
      if {$pair % 2 == 0 && ![near $x0 [lindex $spine 1] 0.01]} {
        fail "$name at x = $x0 um, not against the spine"
      }
      if {$north ? ![near $y1 1200.0 0.01] : ![near $y0 200.0 0.01]} {
        fail "$name at y = $y0 to $y1 um, outside the partition array"
      }
      set pin_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[string match slot_data* [[$iterm getMTerm] getName]]} {
          lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
          set pin_y [expr {$pin_y + ($py0 + $py1) / 2}]
          incr count
        }
      }
      set pin_y [expr {$count ? $pin_y / $count : 0.0}]
      if {$north ? $y1 - $pin_y > 10.0 : $pin_y - $y0 > 10.0} {
        fail "$name payload pins do not face the [expr {$north ? "north" : "south"}] strip"
      }
    }
    # between the columns in each row, and between the rows in each column
    set plain_channels {}
    foreach {west east} {0 1 2 3} {
      lassign [box_um [[dict get $pairs $west] getBBox]] - y0 x0 y1
      lassign [box_um [[dict get $pairs $east] getBBox]] x1
      lappend plain_channels [list $x0 $y0 $x1 $y1]
    }
    foreach {north south} {0 2 1 3} {
      lassign [box_um [[dict get $pairs $north] getBBox]] x0 y1 x1
      lassign [box_um [[dict get $pairs $south] getBBox]] - - - y0
      lappend plain_channels [list $x0 $y0 $x1 $y1]
    }
    foreach channel $plain_channels {
      lassign $channel x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      puts [format "plain channel: %.2f um" $width]
      if {$width > 40.0 || $width < 39.0} {
        fail [format "channel between partitions is %.2f um, not 40 at most" $width]
      }
    }
  }

  # keep-outs around macros and plain channels
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set crowded 0
  set in_channel 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      if {$x1 > $mx0 - $keepout + 0.01 && $x0 < $mx1 + $keepout - 0.01 && $y1 > $my0 - $keepout + 0.01 && $y0 < $my1 + $keepout - 0.01} {
        incr crowded
        if {$crowded <= 5} {
          fail "[$inst getName] within $keepout um of [$macro getName]"
        }
      }
    }
    if {[info exists plain_channels]} {
      foreach channel $plain_channels {
        lassign $channel cx0 cy0 cx1 cy1
        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
          incr in_channel
          if {$in_channel <= 5} {
            fail "[$inst getName] in a plain channel between partitions"
          }
        }
      }
    }
  }
  puts "cells inside keep-outs: $crowded, in plain channels: $in_channel"

  # pin sides
  set row_spans_list [lmap row {0 1 2 3} {expr {[dict exists $row_spans $row] ? [dict get $row_spans $row] : {0 0}}}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      fail "port $name is not placed"
      continue
    }
    lassign [box_um [[lindex $bpins 0] getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[regexp {^link(\d)_} $name -> link]} {
      lassign [lindex $row_spans_list $link] row_y0 row_y1
      set side [expr {$x0 <= 0.01 && $y >= $row_y0 && $y <= $row_y1}]
      set where "west edge at bank row $link"
    } elseif {[regexp {^tp_data\[(\d+)\]} $name -> bit] && $bit < 32} {
      set side [expr {[near $y1 $ny0 0.01] && $x >= $nx0 && $x <= $nx1}]
      set where "south edge of the notch"
    } elseif {[regexp {^tp_(data|valid)} $name]} {
      set side [expr {[near $x1 $nx0 0.01] && $y >= $ny0 && $y <= $ny1}]
      set where "west edge of the notch"
    } elseif {$name eq "clk"} {
      set side [expr {$y0 <= 0.01 && $x >= [lindex $spine 0] && $x <= [lindex $spine 1]}]
      set where "south edge below the spine"
    } else {
      set side [expr {$y0 <= 0.01 && $x >= $band_west && $x <= $band_east}]
      set where "south edge below the band"
    }
    if {!$side} {
      fail "port $name at ($x, $y) is not on the $where"
    }
  }

  # scan: the top's chain and one through each partition
  check_scan_flops $block
  check_chain $block {scan_in[0]} {scan_out[0]}
  for {set pair 0} {$pair < 4} {incr pair} {
    set bit [expr {$pair + 1}]
    if {"u_pair$pair/scan_in" ni [port_ends $block "scan_in\[$bit\]" load]} {
      fail "scan_in\[$bit\] does not reach u_pair$pair/scan_in"
    }
    if {"u_pair$pair/scan_out" ni [port_ends $block "scan_out\[$bit\]" driver]} {
      fail "scan_out\[$bit\] is not driven by u_pair$pair/scan_out"
    }
  }

  # routing layers
  if {[config_value MAX_ROUTING_LAYER] ne "met5"} {
    fail "MAX_ROUTING_LAYER is '[config_value MAX_ROUTING_LAYER]', not met5"
  }
  set partition_master [$db findMaster tower_pair]
  if {$partition_master ne "NULL"} {
    foreach mterm [$partition_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer met4] getRoutingLevel]} {
            fail "partition pin [$mterm getName] on [$layer getName], above met4"
          }
        }
      }
    }
  }

} else {
  fail "unknown level $level"
}

if {[llength $failures] > 0} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: pass"
