# Parasitics of a routed database for the repair session and its slack
# before and after. The extraction rewrites every signal wire as one ordered
# path, which the detailed router would read as diagonals (DRT-1010, run
# record eco-02), so this session writes no database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction of the corner, as sign-off's, so that the repair
# starts from sign-off's slack. The flow's nominal rules read -0.313 ns on
# route-16 (run record eco-04).
source [file join [file dirname [info script]] .. common extract.tcl]
extract_corner $::env(ECO_CORNER) $::env(ECO_SPEF)

puts "eco $::env(ECO_CORNER) $::env(ECO_WHEN):"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -format end
