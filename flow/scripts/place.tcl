# Placement
source flow/scripts/session.tcl
open_checkpoint 3_pdn.odb

# Routing layers for the placer's congestion estimate
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use_cells

# Tie cells, each near its loads
repair_tie_fanout -max_fanout 16 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -max_fanout 16 [get_lib_pins */$tie_high_cell/H]

# Take out synthesis buffers, then buffer every port
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Unbuffer the ports that join a hardened block's pin across a channel. The
# block's own pin buffer drives or loads the die pin, so that no cell needs
# a place in the channel
set channel_buffers {}
foreach pattern $unbuffered_ports {
  foreach port [get_ports $pattern] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $port_buffer_cell} {
        lappend channel_buffers [$inst getName]
      }
    }
  }
}
if {[llength $channel_buffers] > 0} {
  remove_buffers {*}$channel_buffers
  puts "place: removed [llength $channel_buffers] channel port buffers"
}

# Global placement, timing driven
set placement_options [list -timing_driven -density $place_density -overflow $place_overflow \
  -pad_left $place_padding -pad_right $place_padding]
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement
report_stage 4_global_place

# Slew, capacitance and fanout repair
repair_design
report_stage 4_repair_design

# Legal placement
set_placement_padding -global -left $detail_padding -right $detail_padding
if {[catch {detailed_placement} message]} {
  write_db $out/4_place_failed.odb
  error "place: detailed placement failed, see 4_place_failed.odb: $message"
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 4_place
report_design_area
write_db $out/4_place.odb
write_verilog $out/4_place.v
write_def $out/4_place.def
