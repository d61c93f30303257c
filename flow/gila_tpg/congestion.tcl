# First global route of a placed database, for the routing budget of the
# band, the exit channel and the strips. Writes the overflowed gcells as
# boxes for flow/common/picture.py.
read_db $::env(CONGESTION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(PLATFORM_DIR)/make_tracks.tcl
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met3-met5

set report $::env(CONGESTION_REPORT)
global_route -congestion_report_file $report -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose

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
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "PDN"} {
    continue
  }
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    puts $channel "overflow [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
