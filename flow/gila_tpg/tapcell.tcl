source [file join [file dirname [info script]] regions.tcl]

# The channels between the partitions stay plain, without rows, so that
# neither taps nor fill land in them. Their hard blockages come from the
# macro placement.
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax] ||
        [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {([$box xMin] - [$bounds xMin]) / $pitch}]
    set right_x [expr {[$bounds xMin] + (([$box xMax] - [$bounds xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {([$bounds xMax] - $right_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$bounds xMin] [$bounds yMin] $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x [$bounds yMin] $orient HORIZONTAL $right_sites $pitch
    }
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  set inside_array [expr {[$box yMin] >= [lindex $partition_origin 1] * $dbu && [$box yMax] <= [lindex $strips 1 0] * $dbu}]
  if {![$blockage isSoft] && $inside_array} {
    cut_rows_under $box
  }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout
