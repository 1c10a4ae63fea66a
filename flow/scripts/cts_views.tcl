# Early partition checkpoint for the top's back end: the clock tree
# checkpoint of the partition, written as the 6_final.odb and 6_final.spef
# of another folder (EARLY_OUT), with parasitics estimated from placement.
# The views that make writes from that folder let the top's scan, clock tree
# and route start while the partition routes; the top's ECO then reads the
# routed partition's views (Back end, "Early partition views").
source flow/scripts/session.tcl

set early $::env(EARLY_OUT)
file mkdir $early
open_checkpoint 5_2_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement -spef_file $early/6_final.spef
write_db $early/6_final.odb
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "cts_views: wrote $early/6_final.odb and its estimated parasitics"
