# First global route of a placed database, for the routing budget of the
# band, the exit channel and the strips. Writes the overflowed gcells as
# boxes for flow/common/picture.py.
read_db $::env(CONGESTION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(PLATFORM_DIR)/make_tracks.tcl
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met5 0.0
set_routing_layers -signal met1-met5 -clock met3-met5

# with CONGESTION_ITERATIONS empty, the report of an earlier route is drawn
set report $::env(CONGESTION_REPORT)
if {$::env(CONGESTION_ITERATIONS) ne ""} {
  global_route -congestion_report_file $report -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose
}

set block [ord::get_db_block]
set channel [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set congestion [open $report]
foreach line [split [read $congestion] "\n"] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    puts $channel "overflow [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]"
  }
}
close $congestion
close $channel
