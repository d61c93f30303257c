# Every signal pin is on the south edge of the unmirrored block, on met2.
# From west to east: scan input, primitives and configuration towards the
# spine, then the slot payload in slot order with the clock between the two
# towers, and the scan output at the east end, where the chain ends.

proc bus_bits { name } {
    set bits {}
    foreach port [get_ports -quiet "$name\[*\]"] {
        set port_name [get_full_name $port]
        regexp {\[([0-9]+)\]$} $port_name -> index
        lappend bits [list $index $port_name]
    }
    if {[llength $bits] == 0} {
        error "no bits of bus $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set slot_bits [bus_bits slot_data]
set tower_bits [expr {[llength $slot_bits] / 2}]

set pin_order [concat \
    scan_in \
    tp_valid [bus_bits tp_data] \
    [bus_bits cfg_rdata] [bus_bits cfg_addr] cfg_we [bus_bits cfg_wdata] \
    rst_n scan_en \
    slot_valid slot_error [lrange $slot_bits 0 [expr {$tower_bits - 1}]] \
    clk \
    [lrange $slot_bits $tower_bits end] \
    scan_out]

set port_count [llength [get_ports *]]
if {[llength $pin_order] != $port_count} {
    error "pin order holds [llength $pin_order] of $port_count ports"
}

# evenly spaced on met2 tracks, 10 um clear of each corner
set track_pitch 0.46
set track_offset 0.23
set die [[ord::get_db_block] getDieArea]
set west [expr {[ord::dbu_to_microns [$die xMin]] + 10.0}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - 10.0}]
set tracks [expr {int(($east - $west) / $track_pitch)}]
set step [expr {double($tracks) / ([llength $pin_order] - 1)}]
set first [expr {round(($west - $track_offset) / $track_pitch)}]

set index 0
foreach pin $pin_order {
    set x [expr {$track_offset + ($first + round($index * $step)) * $track_pitch}]
    place_pin -pin_name $pin -layer met2 -location [list $x 0.5] -pin_size {0.28 1.0}
    incr index
}
