# bank clock order
# R11 holds each read register, those that a dout pin reaches through
# buffers, no later than its port's clock pin. The two clock pins of a bank
# share a driver but not an arrival, so each port is held to its own pin.

# read registers' clock pins of one bank port
proc bank_read_registers { bank port } {
  set pins {}
  foreach dout [get_pins "u_bank$bank/u_sram/dout$port*"] {
    foreach end [get_fanout -from $dout -endpoints_only -flat] {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    }
  }
  if {[llength $pins] != 64} {
    utl::error FLW 842 "bank $bank dout$port reaches [llength $pins] read registers, not 64"
  }
  return $pins
}

# how far a bank's clock pins come after its read registers, the lesser of
# its two ports, as late rising arrivals of the corner loaded
proc bank_behind { bank } {
  set behind ""
  foreach port {0 1} {
    set clock [get_property [get_pins "u_bank$bank/u_sram/clk$port"] arrival_max_rise]
    set latest 0.0
    foreach pin [bank_read_registers $bank $port] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set margin [expr {$clock - $latest}]
    if {$behind eq "" || $margin < $behind} {
      set behind $margin
    }
  }
  return $behind
}
