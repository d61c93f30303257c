# Cells without a signal pin (taps, fill, decap) stay out of the netlist.
# Antenna diodes stay in, because the SPEF routes through them.
read_db $::env(HANDOFF_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {$signals eq {}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# macros, for the check of the merged GDS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
dict for {name count} $macros {
  puts "macro $name=$count"
}
