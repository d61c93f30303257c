source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set placed {}

proc bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc ports_like {args} {
  upvar 1 port_names port_names
  set names {}
  foreach pattern $args {
    lappend names {*}[lsearch -all -inline -glob $port_names $pattern]
  }
  return $names
}

# Pins on a horizontal edge are met2, on a vertical edge met3, each on its
# track grid, from start along the edge in steps of pitch. Inside is +1 where
# the die lies above or east of the edge and -1 where it lies below or west.
proc place_edge_pins {ports edge position inside start pitch} {
  upvar 1 port_names port_names placed placed
  foreach port $ports {
    if {$port ni $port_names} {
      utl::error FLW 811 "no port $port"
    }
  }
  set along $start
  foreach port $ports {
    if {$edge eq "horizontal"} {
      set x [expr {round(($along - 0.23) / 0.46) * 0.46 + 0.23}]
      set y [expr {$position + $inside * 0.5}]
      place_pin -pin_name $port -layer met2 -location [list $x $y] -pin_size {0.28 1.0}
    } else {
      set y [expr {round(($along - 0.34) / 0.68) * 0.68 + 0.34}]
      set x [expr {$position + $inside * 0.5}]
      place_pin -pin_name $port -layer met3 -location [list $x $y] -pin_size {1.0 0.3}
    }
    lappend placed $port
    set along [expr {$along + $pitch}]
  }
  return $along
}

# link inputs, west edge, beside the two banks of their row
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / 1000.0}]
set link_pitch 4.08
foreach bottom [bank_row_bottoms] link {0 1 2 3} {
  set span [expr {64 * $link_pitch}]
  set start [expr {$bottom + ($bank_height - $span) / 2}]
  place_edge_pins [concat [bits link${link}_data 0 63] link${link}_valid] vertical 0.0 1 $start $link_pitch
}

# primitive outputs, on the notch's inner edges next to its corner
lassign $notch notch_x notch_y
place_edge_pins [bits tp_data 0 31] horizontal $notch_y -1 [expr {$notch_x + 10.0}] 2.76
place_edge_pins [concat [bits tp_data 32 63] tp_valid] vertical $notch_x -1 [expr {$notch_y + 10.0}] 2.72

# AXI4-Lite, resets, crossing phase and test, south edge below the band
set south_ports [ports_like s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* \
  rst_n axi_rst_n bx_phase scan_en test_mode scan_in* scan_out*]
place_edge_pins $south_ports horizontal 0.0 1 [expr {[lindex $band 0] + 3.0}] 2.3

# clock, south edge below the spine
place_edge_pins clk horizontal 0.0 1 [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}] 0.0

set missing {}
foreach port $port_names {
  set bterm [$block findBTerm $port]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {$missing ne {}} {
  utl::error FLW 812 "ports without a place: $missing"
}
