read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# notch corner and inner edges from the outline
source [file join [file dirname [info script]] outline.tcl]
set outline [die_outline $block]
set die [$block getDieArea]
set corner {}
foreach point $outline {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend corner $x $y
  }
}
if {[llength $corner] != 2} {
  error "outline of $::env(HANDOFF_DB) has [expr {[llength $corner] / 2}] inner corners, not the one of an L"
}
lassign $corner corner_x corner_y
if {$corner_x <= ([$die xMin] + [$die xMax]) / 2 || $corner_y <= ([$die yMin] + [$die yMax]) / 2} {
  error "inner corner at ([um $corner_x], [um $corner_y]) is not that of a northeast notch"
}

set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == $corner_y && $x > $corner_x} {
      set edge notch_south
      set offset [expr {$x - $corner_x}]
    } elseif {[$box xMax] == $corner_x && $y > $corner_y} {
      set edge notch_west
      set offset [expr {$y - $corner_y}]
    } else {
      continue
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    dict set edges [$bterm getName] [list $edge [um $offset] [um $x] [um $y] $layer]
  }
}

# Pin sides are those of the specification's floorplan, which the link team
# builds to, so any other placement stops the hand-off.
set expected {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend expected "tp_data\[$bit\]" [expr {$bit < 32 ? "notch_south" : "notch_west"}]
}
lappend expected tp_valid notch_west
set faults {}
dict for {pin edge} $expected {
  if {![dict exists $edges $pin]} {
    lappend faults "$pin is not on an inner edge of the notch"
  } elseif {[lindex [dict get $edges $pin] 0] ne $edge} {
    lappend faults "$pin is on [lindex [dict get $edges $pin] 0], not $edge"
  }
}
foreach pin [dict keys $edges] {
  if {![dict exists $expected $pin]} {
    lappend faults "$pin is on [lindex [dict get $edges $pin] 0] too"
  }
}
if {$faults ne {}} {
  error "pin order: [join $faults {; }]"
}

# Lane j of tp_data carries primitive j in word 0 and primitive 4 + j in
# word 1, each {ET[7:0], delayed, prompt, EF[5:0]}.
proc meaning {pin word} {
  if {$pin eq "tp_valid"} {
    return "valid"
  }
  regexp {\[([0-9]+)\]} $pin -> bit
  set tower [expr {$bit / 16 + 4 * $word}]
  set field [expr {$bit % 16}]
  if {$field >= 8} {
    set name "ET\[[expr {$field - 8}]\]"
  } elseif {$field == 7} {
    set name delayed
  } elseif {$field == 6} {
    set name prompt
  } else {
    set name "EF\[$field\]"
  }
  return "tower $tower $name"
}

set rows {}
dict for {pin place} $edges {
  lappend rows [list $pin {*}$place]
}
set rows [lsort -real -index 2 $rows]
set rows [lsort -index 1 $rows]

set lines [list "pin,edge,order,offset_um,x_um,y_um,layer,word_0,word_1"]
set order 0
set previous_edge {}
foreach row $rows {
  lassign $row pin edge offset x y layer
  set order [expr {$edge eq $previous_edge ? $order + 1 : 1}]
  set previous_edge $edge
  if {$order == 1} {
    puts "pin order: $pin is next to the corner on $edge, [format %.3f $offset] um from it"
  }
  lappend lines [join [list $pin $edge $order [format %.3f $offset] [format %.3f $x] [format %.3f $y] \
    $layer [meaning $pin 0] [meaning $pin 1]] ,]
}

set channel [open $::env(HANDOFF_PINS) w]
puts $channel [join $lines \n]
close $channel

# the same rows as a table for the integration notes
if {[info exists ::env(HANDOFF_PIN_TABLE)]} {
  set channel [open $::env(HANDOFF_PIN_TABLE) w]
  puts $channel ".. csv-table:: Serializer-side pins"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach line $lines {
    puts $channel "   $line"
  }
  close $channel
}
puts "pin order: [llength $rows] pins in $::env(HANDOFF_PINS), notch corner at ([um $corner_x], [um $corner_y])"
