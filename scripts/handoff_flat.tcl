# The flat netlist must link with the partitions as netlists, not as black
# boxes. Its every leaf cell needs a timing model.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_FLAT)
link_design $::env(HANDOFF_TOP)

set partitions [get_cells -quiet -filter "ref_name == $::env(HANDOFF_PARTITION)" *]
if {[llength $partitions] == 0} {
  error "no instance of $::env(HANDOFF_PARTITION) in $::env(HANDOFF_FLAT)"
}
foreach partition $partitions {
  if {[$partition is_leaf]} {
    error "[get_full_name $partition] is a black box in $::env(HANDOFF_FLAT)"
  }
}

set unmodelled 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} {
    continue
  }
  incr leaves
  if {[$cell liberty_cell] eq "NULL"} {
    incr unmodelled
  }
}
if {$unmodelled > 0} {
  error "$unmodelled of $leaves leaf cells of $::env(HANDOFF_FLAT) have no timing model"
}
puts "flat netlist: [llength $partitions] instances of $::env(HANDOFF_PARTITION) expanded, $leaves leaf cells"
