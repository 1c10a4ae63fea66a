# Resynthesized netlist as a database, for the functional patch
source flow/scripts/session.tcl

read_layouts
read_verilog $out/1_synth.v
link_design $design
write_db $out/7_0_synth.odb
puts "eco_link: [llength [[ord::get_db_block] getInsts]] instances in $out/7_0_synth.odb"
