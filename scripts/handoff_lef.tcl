# The flow's abstract obstructs the whole bounding box. For an outline that
# is not a rectangle, each obstruction layer is cut back to the outline
# polygon, so that the notch stays free for the link team's serializer.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] outline.tcl]
set outline [die_outline $block]
set polygon [join [lmap point $outline {format "%g %g" {*}[lmap value $point {expr {double($value) / $dbu}}]}] " "]

set channel [open $::env(HANDOFF_ABSTRACT)]
set lines [split [read -nonewline $channel] \n]
close $channel

set written {}
set in_obstruction 0
set layers 0
foreach line $lines {
  if {[llength $outline] > 4} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
      continue
    }
  }
  lappend written $line
  if {$in_obstruction && [regexp {^\s*LAYER\s+\S+\s*;} $line]} {
    lappend written "     POLYGON $polygon ;"
    incr layers
  }
}
if {[llength $outline] > 4 && $layers == 0} {
  error "no obstruction layers in $::env(HANDOFF_ABSTRACT)"
}

set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $written \n]
close $channel

# read back: each obstruction layer covers exactly the outline's area
set area 0.0
foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  set area [expr {$area + double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]}]
}
set area [expr {abs($area) / 2.0}]

set check [odb::dbDatabase_create]
odb::read_lef $check $::env(HANDOFF_TECH_LEF)
odb::read_lef $check $::env(HANDOFF_LEF)
set master [$check findMaster [$block getName]]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) holds no macro [$block getName]"
}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set box_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict set covered $layer [expr {([dict exists $covered $layer] ? [dict get $covered $layer] : 0.0) + $box_area}]
}
if {[llength $outline] > 4} {
  dict for {layer obstructed} $covered {
    if {abs($obstructed - $area) > 1e-6 * $area} {
      error "$layer obstruction of $::env(HANDOFF_LEF) covers [expr {$obstructed / $dbu / $dbu}] um2, not the outline's [expr {$area / $dbu / $dbu}] um2"
    }
  }
}
puts "lef: [$block getName], [dict size $covered] obstruction layers, outline $polygon"
