# read registers
# Each bank's read registers are put next to the dout pin that they sample,
# in the rows just outside the bank's keep-out, because the read data
# settles only after the falling edge. The global placer left them on
# average 770 um from their pins (run record place-03). They stay firm
# through global placement, so that the entry and half selection behind
# them is placed beside them, and detailed placement legalizes them.
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [expr {round($macro_keepout * $dbu)}]

# rows by their lower edge, each a list of segments
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

set moved 0
foreach bank_inst [$block getInsts] {
  if {[[$bank_inst getMaster] getName] ne $bank_master} {
    continue
  }
  set bank_box [$bank_inst getBBox]

  # flops fed by each dout pin, with the pin's position
  set south {}
  set north {}
  foreach iterm [$bank_inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [[$iterm getNet] getITerms] {
      set flop [$sink getInst]
      if {[[$sink getMTerm] getName] ne "D" || ![string match {u_read*} [$flop getName]]} {
        continue
      }
      if {$pin_y < ([$bank_box yMin] + [$bank_box yMax]) / 2} {
        lappend south [list $pin_x $flop]
      } else {
        lappend north [list $pin_x $flop]
      }
    }
  }

  # Rows are filled outward from the bank edge, each flop at its pin's x or
  # just after the flop before it.
  foreach side {south north} {
    set flops [lsort -integer -index 0 [set $side]]
    if {$side eq "south"} {
      set y [expr {[$bank_box yMin] - $keepout - $row_height}]
      set step [expr {-$row_height}]
    } else {
      set y [expr {[$bank_box yMax] + $keepout}]
      set step $row_height
    }
    set y [lindex $row_ys [lsearch -integer -bisect $row_ys $y]]
    if {$side eq "north" && $y < [$bank_box yMax] + $keepout} {
      incr y $row_height
    }
    set tries 0
    while {[llength $flops] > 0 && [dict exists $rows $y] && $tries < 12} {
      incr tries
      set left {}
      set x_next -1
      foreach item $flops {
        lassign $item pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {max($pin_x - $width / 2, $x_next)}]
        set segment {}
        foreach candidate [dict get $rows $y] {
          lassign $candidate x0 x1 orient
          if {$x >= $x0 && $x + $width <= $x1} {
            set segment $candidate
          }
        }
        if {$segment eq {}} {
          lappend left $item
          continue
        }
        lassign $segment x0 x1 orient
        set site [expr {460 * $dbu / 1000}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set x_next [expr {$x + $width}]
        incr moved
      }
      set flops $left
      incr y $step
    }
    if {[llength $flops] > 0} {
      utl::error FLW 840 "[llength $flops] read registers of [$bank_inst getName] found no row"
    }
  }
}
puts "read registers: $moved moved beside their dout pins"
