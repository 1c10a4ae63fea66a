# Port partition back-end settings

# Fast and typical corners beside the slow one
set ff_libs [string map {_SS_ _FF_} $ss_libs]
set tt_libs [string map {_SS_ _TT_} $ss_libs]
set block_ff_libs {}

# Scan: one chain a scan port, all on the link clock
set scan_flop_pattern SDFH*
set scan_chains {
  {link_clk 0}
  {link_clk 1}
  {link_clk 2}
  {link_clk 3}
}
set scan_band_height 4.32
set sync_first_stage {*stage1*}
set sync_second_stage {*stage2*}

# Clock tree: RVT buffers, wires costed as M5
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_wire_layer M5
set cts_cluster_size 20
# Leaf clusters at most 10 um across: with 40, the worst clock pin of the
# routed block (u_mtp_builder/mux_template[45], 77.5 ps at TT against 60)
# lay 17.8 um from its leaf buffer, and its branch went round the SDP store
# on M2 and M3 at 2,894 ohm (runs 19)
set cts_cluster_diameter 10
set sram_clock_pins {rclk wclk clk}

# Timing repair
set setup_margin 10
set hold_margin 15

# Hold buffers at the SRAM inputs: about five an input pin
set hold_buffer_percent 40

# Routing: M1 to M6, every third M6 track left to the top
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set free_track_layer M6
# The grid's M6 straps fill every track over the SRAMs but the free ones
set macro_blocked_layers {M6}
set free_track_offset 0.144
set free_track_pitch 0.192

# Fill every row, decap first, in each threshold flavour that the rows hold
set fill_cells {}
foreach tag $vt_tags {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}

# Stream: the fake SRAMs have no layout of their own
set block_gds {}
set gds_allow_empty {fake.*}

# No hardened block below the partition, so no clock pin to delay
set block_clock_skew {}

# Detailed routing ends after its tenth iteration: on the netlist of commit
# e12e45b, 7 to 9 violations held from the 4th iteration through the 21st,
# about 6 minutes a stubborn-tile round; the route stage's repair takes them
set route_end_iteration 10

# ECO: move each register clock pin over 70 ps at SS (about 59 ps at TT on
# the routed block) to the nearest leaf of its tree, then repair slew and
# setup. Sign-off of runs 21 read two slew pins over at SS and -1.2 ps on
# dn_ready, which the ECO left because it repaired no timing. Hold repair
# keeps 3 ps, not the flow's 15: a round that chased 15 ps put in 469
# buffers and left 227 router violations (runs 19), and sign-off read
# +3.1 ps of hold at FF on the unrepaired block
set clock_sink_slew 70
set eco_hold_margin 3

# On this block the ECO's incremental route stopped twice on DRT-1231 at the
# same spare flop's scan input, and each retry in the same session spread to
# over 2,000 violations (runs 19). Each attempt now starts afresh from the
# routed database with the stopping pins' nets rerouted too; three attempts,
# and the clean route is kept if the last fails
set eco_route_attempts 3
set eco_keep_route_on_failure 1
