# Top back-end settings

# Partition views from its routed block, in place of the placed block's
# that the floorplan read
set block_lefs [list $block_dir/mstb_port.lef]
set block_libs [list $block_dir/mstb_port_ss.lib]

# Fast corner beside the slow one, the partition's views too
set ff_libs [string map {_SS_ _FF_} $ss_libs]
set block_ff_libs [string map {_ss.lib _ff.lib} $block_libs]

# Scan: four link chains and one fabric chain in the spine; the partitions
# carry their own chains
set scan_flop_pattern SDFH*
set scan_chains {
  {link_clk 16}
  {link_clk 17}
  {link_clk 18}
  {link_clk 19}
  {fabric_clk 20}
}
set scan_band_height 4.32
set sync_first_stage {*stage1*}
set sync_second_stage {*stage2*}

# Clock tree: one tree a clock over the spine and the partitions' clock pins,
# which the tree builder balances against each partition's insertion delay
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_wire_layer M5
set cts_cluster_size 20
set cts_cluster_diameter 40
set sram_clock_pins {rclk wclk clk}
# Clock pin slew at SS, for margin to the 60 ps limit at TT: the routed top
# of an earlier run read 60.8 ps at TT on two spine capture registers
set cts_clock_slew 65

# Timing repair
set setup_margin 10
set hold_margin 15

# Hold buffers at the SRAM inputs: about five an input pin
set hold_buffer_percent 40

# Routing: signals on M1 to M7 around the reserved M6 tracks, M8 and M9 for
# the supply mesh only
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set free_track_layer M6
set free_track_offset 0.144
set free_track_pitch 0.192

# Fill every row, decap first, in each threshold flavour that the rows hold
set fill_cells {}
foreach tag $vt_tags {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}

# Stream: the partitions from their own GDS, the fake SRAMs empty
set block_gds [lmap lef $block_lefs {file join [file dirname $lef] 6_final.gds}]
set gds_allow_empty {fake.*}

# Clock tree and ECO: delay each partition's clock pin, one buffer at a
# time, until its lane ready input meets the top's budget with this margin (ps)
set block_clock_skew {u_port0 dn0_ready u_port1 dn1_ready u_port2 dn2_ready u_port3 dn3_ready}
set block_clock_pin link_clk
set block_clock_buffer BUFx4_ASAP7_75t_R
set block_clock_margin 15

# Two buffers at most: the clock tree stage's estimate reads these inputs
# about 35 ps short of extraction, and with three buffers the routed top
# read 55 to 59 ps of setup slack on them
set block_clock_max_buffers 2

# ECO hold repair buffers only paths with this much setup slack left (ps).
# The repair times a new buffer's net without its wire (EST-0027): a BUFx2
# that it put on up_valid[2], driving the port's long net, took about
# 120 ps of setup from a path that had 43 ps
set hold_setup_margin 100

# ECO: move each register clock pin over 66 ps at SS (about 56 ps at TT) to
# the nearest leaf of its tree before the repair. The routed top of run 20
# read 60.34 ps at TT on one command FIFO register, its tree built to 65 ps
set clock_sink_slew 66

# The ECO's incremental route stopped on DRT-1231 at an untouched flop's scan
# enable in run 20, and the retry in the same session spread to 7,224
# violations. Each attempt now starts afresh from the routed database with
# the stopping pins' nets rerouted too; three attempts, and the route is
# kept, with reports/5_4_eco.status saying so, if the last fails
set eco_route_attempts 3
set eco_keep_route_on_failure 1

# Detailed routing ends after its 20th iteration, and the route stage's
# repair takes what is left: run 22's route held one violation from its 7th
# iteration to its 64th, and the repair's own route then held two
set route_end_iteration 20

# Codeword stores: M3 and M5 obstructed along each store's pin edge, from
# its own M4 obstruction 0.1 um inside the edge to 0.1 um outside, so that
# no via to M4 lands within a pin's end-of-line keep-out (route.tcl)
set pin_escape_masters {fakeregfile_128x64}
set pin_escape_layers {M3 M5}
set pin_escape_reach 0.1
set pin_escape_inset 0.1
