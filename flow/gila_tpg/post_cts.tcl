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

# The wire buffers stand on the Steiner route, some of them over the banks,
# until they are legalized.
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] split_clock_nets.tcl]

# heavy clock nets split, when CLOCK_SPLIT_SLEW gives the limit at the slow
# corner (config.mk)
if {$::env(CLOCK_SPLIT_SLEW) ne ""} {
  set flop_latency [flop_mean_arrival]
  for {set pass 0} {$pass < 3} {incr pass} {
    set split [split_heavy_clock_nets $::env(CLOCK_SPLIT_SLEW)]
    puts "clock nets split: $split"
    if {$split == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # The halves can arrive earlier than the whole nets did, which would leave
  # the link registers' gates on the macro tree late against the core. So
  # the register tree's root gets delay cells back to the latency that the
  # tree builder balanced against the macro tree, if the flops' mean came
  # earlier.
  set register_root [$block findInst clkbuf_regs_0_clk]
  if {$register_root eq "NULL"} {
    utl::error FLW 834 "no root buffer clkbuf_regs_0_clk of the register tree"
  }
  set before [flop_mean_arrival]
  set added [restore_latency $register_root $flop_latency]
  detailed_placement
  estimate_parasitics -placement
  puts [format "register tree: flops at %.3f ns before the split, %.3f after it, %.3f with %d delay cells" \
    $flop_latency $before [flop_mean_arrival] $added]
}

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

# read clock feeds round the banks
# The banks block met1 to met4 and met5 runs east to west over them, so a
# clock wire from a driver on one side of a bank to a read clock gate on the
# other is routed round the bank, which the placement's estimate does not
# see. The gates of bank 1's south read registers were fed so from the
# channel north of the bank, and on the routed top those registers came
# 0.94 ns later than estimated here (run gila_tpg-route-16). Such a feed
# gets a buffer at the corner of the bank nearest its source, from which
# the gate is reached clear, so that the estimate follows the route. The
# buffer then takes the net near it that puts the gate's registers on the
# mean of the core's registers, both read as late arrivals.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# macros that a straight wire runs over
proc wire_crosses { boxes x0 y0 x1 y1 } {
  set crossed {}
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {min($x0, $x1) < $box_x1 && max($x0, $x1) > $box_x0 &&
        min($y0, $y1) < $box_y1 && max($y0, $y1) > $box_y0} {
      lappend crossed $box
    }
  }
  return $crossed
}

# macros in the way of both L-shaped routes between two points, or none
proc route_blocked { boxes x0 y0 x1 y1 } {
  set first [concat [wire_crosses $boxes $x0 $y0 $x1 $y0] [wire_crosses $boxes $x1 $y0 $x1 $y1]]
  set second [concat [wire_crosses $boxes $x0 $y0 $x0 $y1] [wire_crosses $boxes $x0 $y1 $x1 $y1]]
  if {[llength $first] == 0 || [llength $second] == 0} {
    return {}
  }
  return [lsort -unique [concat $first $second]]
}

# clk's own register clock pins, macros and the AXI clock's registers aside
proc core_clock_pins {} {
  set divided [lmap pin [all_registers -clock aclk -clock_pins] {get_full_name $pin}]
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name $pin] ni $divided &&
        ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set die [$block getDieArea]
set margin [ord::microns_to_dbu $macro_keepout]
set feed_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set feeds {}
foreach gate [$block getInsts] {
  if {![regexp {^u_read\d+/u_read_[ab]_gate/u_cell} [$gate getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  lassign [[[$feed getFirstOutput] getInst] getLocation] source_x source_y
  lassign [$gate getLocation] gate_x gate_y
  set corner {}
  foreach box [route_blocked $macro_boxes $source_x $source_y $gate_x $gate_y] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach x [list [expr {$box_x0 - $margin}] [expr {$box_x1 + $margin}]] {
      foreach y [list [expr {$box_y0 - $margin}] [expr {$box_y1 + $margin}]] {
        if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax] ||
            [llength [wire_crosses $macro_boxes $x $y $x $y]] > 0 ||
            [llength [route_blocked $macro_boxes $x $y $gate_x $gate_y]] > 0} {
          continue
        }
        set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
        if {$corner eq {} || $distance < [lindex $corner 0]} {
          set corner [list $distance $x $y]
        }
      }
    }
  }
  if {$corner eq {}} {
    continue
  }
  # The net takes a name of its own: with the buffer's name, the written
  # netlist held a cell and a wire of one name, which the sign-off's netlist
  # reader refused, and its parasitics did not map (run release-1.0).
  set name [$gate getName]_feed
  set buffer [odb::dbInst_create $block $feed_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $buffer setLocation {*}[lrange $corner 1 2]
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  lappend feeds $gate $buffer
}

# nets of the tree above the clock gates, delay and wire buffers included
set free_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  lappend free_nets {*}$next
  set nets $next
}

estimate_parasitics -placement
set core_pins [core_clock_pins]
set core_late [mean_arrival $core_pins]
set old_feeds {}
foreach {gate buffer} $feeds {
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set registers [clock_sinks [[$gate findITerm GCLK] getNet]]
  set excess [expr {[mean_arrival $registers] - $core_late}]
  set current [output_arrival $feed]
  set target [expr {$current - $excess}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set best [list [expr {abs($excess)}] $feed $current]
  foreach net $free_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *_feed [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $reach ||
        [llength [route_blocked $macro_boxes $x $y $buffer_x $buffer_y]] > 0} {
      continue
    }
    set arrival [output_arrival $net]
    if {$arrival ne "" && abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net $arrival]
    }
  }
  lassign $best miss net arrival
  if {$net ne $feed} {
    $input disconnect
    $input connect $net
    lappend old_feeds [$feed getName]
  }
  puts [format "read clock gate %s: fed round the bank from %.0f, %.0f um, %d registers %.3f ns from the core, on %s at %.3f ns (target %.3f)" \
    [$gate getName] [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}] \
    [llength $registers] $excess [$net getName] $arrival $target]
}

# buffers that fed only a moved gate go with its old feed
foreach name [lsort -unique $old_feeds] {
  set feed [$block findNet $name]
  while {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && [$feed getFirstOutput] ne "NULL"} {
    set source [[$feed getFirstOutput] getInst]
    if {![string match *clkbuf* [[$source getMaster] getName]]} {
      break
    }
    set upstream [[$source findITerm A] getNet]
    puts "clock buffer [$source getName] taken out with its last load"
    odb::dbInst_destroy $source
    odb::dbNet_destroy $feed
    set feed $upstream
  }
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

# port registers to the core's mean arrival
# The link input registers are clocked through their own clock gates, which
# the tree builder hangs on leaves of the macro tree, and on the routed top
# they came 0.54 to 0.86 ns before the core registers' mean at the slow
# corner, against sign-off's 500 ps for registers on port paths (run
# gila_tpg-route-16). Each group of port registers is therefore delayed
# until its mean is 0.05 to 0.35 ns after the core's: a clock gate whose
# registers are mostly on port paths gets delay cells ahead of it, and the
# port registers on an ungated leaf get a buffer of their own with delay
# cells ahead of it. The window lies after the mean because the routed top
# put the link registers about 0.3 ns earlier against the core than the
# placement's estimate did, since the trunks of the register tree cross the
# banks and are routed round them.
set port_low 0.05
set port_high 0.35

# clock pins of registers that a switching input reaches, or that reach an
# output, through logic
proc port_clock_pins {} {
  set clock_ports [lmap port [get_property [get_clocks clk] sources] {get_full_name $port}]
  set ends {}
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {[get_full_name $port] in $clock_ports || $value in {0 1}} {
      continue
    }
    lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set pins [dict create]
  foreach end $ends {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# the clock gate above a clock pin, through the tree's buffers
proc gate_above { iterm } {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set inst [[$net getFirstOutput] getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
}

set core_pins [core_clock_pins]
set port_pins {}
set core_names [lmap pin $core_pins {get_full_name $pin}]
foreach pin [port_clock_pins] {
  if {[get_full_name $pin] in $core_names} {
    lappend port_pins $pin
  }
}
puts "port registers on clk: [llength $port_pins] of [llength $core_pins]"

# Each group has a head, the input pin that its delay cells go ahead of:
# a gate's clock pin, or a buffer made for the port registers of a leaf
# when the leaf first needs one.
set port_groups [dict create]
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [gate_above $iterm]
  if {$gate eq "NULL"} {
    set leaf [$iterm getNet]
    set name [$leaf getName]
    if {![dict exists $port_groups $name]} {
      dict set port_groups $name [dict create kind leaf net $leaf pins {}]
    }
  } else {
    set name [[[$gate findITerm GCLK] getNet] getName]
    if {![dict exists $port_groups $name]} {
      set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
      dict set port_groups $name [dict create kind gate head [$gate findITerm CLK] sinks $sinks pins {}]
    }
  }
  set group [dict get $port_groups $name]
  dict lappend group pins $pin
  dict set port_groups $name $group
}
dict for {name group} $port_groups {
  if {[dict get $group kind] eq "gate" &&
      2 * [llength [dict get $group pins]] <= [llength [dict get $group sinks]]} {
    puts [format "port registers behind %s: %d of its %d registers, not moved" $name \
      [llength [dict get $group pins]] [llength [dict get $group sinks]]]
    dict unset port_groups $name
  }
}

set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set port_fast_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set stages [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set core [mean_arrival $core_pins]
  set added 0
  dict for {name group} $port_groups {
    set short [expr {$port_low - ([mean_arrival [dict get $group pins]] - $core)}]
    if {$short <= 0.0 || [dict exists $stages $name] && [dict get $stages $name] == 6} {
      continue
    }
    if {![dict exists $group head]} {
      set net [odb::dbNet_create $block ${name}_port]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
      set sum_x 0
      set sum_y 0
      foreach pin [dict get $group pins] {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength [dict get $group pins]]
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [dict get $group net]
      [$buffer findITerm X] connect $net
      dict set port_groups $name head [$buffer findITerm A]
      dict set stages $name 0
      incr added
      continue
    }
    set head [dict get $port_groups $name head]
    set stage_count [expr {[dict exists $stages $name] ? [dict get $stages $name] + 1 : 1}]
    dict set stages $name $stage_count
    set master [expr {$short > 0.4 ? $delay_master : $port_fast_master}]
    stage_ahead $head $master ${name}_delay$stage_count ${name}_stage$stage_count \
      [[$head getInst] getLocation]
    incr added
  }
  if {$added == 0} {
    break
  }
}
estimate_parasitics -placement
set core [mean_arrival $core_pins]
dict for {name group} $port_groups {
  set offset [expr {[mean_arrival [dict get $group pins]] - $core}]
  set count [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
  puts [format "port registers on %s: %d, %.3f ns from the core, %s%d delay cells" $name \
    [llength [dict get $group pins]] $offset \
    [expr {[dict get $group kind] eq "leaf" && [dict exists $stages $name] ? "own buffer, " : ""}] $count]
  if {$offset > $port_high} {
    utl::warn FLW 833 "port registers on $name are [format %.3f $offset] ns after the core's mean"
  }
}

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
      set leaf [stage_ahead [$driver findITerm A] $delay_master ${name}_delay$stages \
        ${name}_stage$stages $location]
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

source flow/common/checks.tcl
check_unique_names
