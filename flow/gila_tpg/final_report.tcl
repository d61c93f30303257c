# The notch's obstruction is made by the tool and marked as reserved, and
# the flow's removal of routing obstructions for the final DEF stops on it
# (ODB-1111). It is unmarked here and stays in the database.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}

source flow/common/checks.tcl
check_unique_names
