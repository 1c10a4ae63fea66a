# Constraints of one sign-off mode on the final database
source flow/scripts/session.tcl

set views $::env(VIEWS_OUT)
set mode $::env(VIEW_MODE)
file mkdir $views

# Read the slow corner with the level's extracted wires, so that the port
# budgets take their reference register from the built clock tree
read_libraries
read_db $out/6_final.odb
read_spef $out/6_final.spef

# Read the mode's SDC files as sign-off does, clock ports driven
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}

write_sdc -no_timestamp $views/${design}_$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff: wrote $views/${design}_$mode.sdc from $::env(VIEW_SDC)"
