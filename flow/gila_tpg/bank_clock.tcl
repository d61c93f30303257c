# bank clock order
# R11 holds each read register, those that a dout pin reaches through
# buffers, no later than its port's clock pin. Each clock pin has a driver and
# delay chain of its own, so each port is held to its own pin.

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

# how far a bank port's clock pin comes after its read registers, as late
# rising arrivals of the corner loaded
proc port_behind { bank port } {
  set clock [get_property [get_pins "u_bank$bank/u_sram/clk$port"] arrival_max_rise]
  set latest 0.0
  foreach pin [bank_read_registers $bank $port] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$clock - $latest}]
}

# the lesser of a bank's two ports
proc bank_behind { bank } {
  return [expr {min([port_behind $bank 0], [port_behind $bank 1])}]
}
