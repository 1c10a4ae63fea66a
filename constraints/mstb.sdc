# Top level timing constraints

# Mode: func and shift come from sign-off; the flow leaves scan_en and test_mode free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "mstb.sdc: unknown mode $mode"
}
set link_period [expr {$mode eq "shift" ? 10000 : 1000}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 4000}]

# Clocks
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they take 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en and test_mode low in func, so that only functional paths are timed
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Hold scan_en and test_mode high in shift, so that only the chains are timed
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set link [at_mean_arrival link_clk]
set fabric [at_mean_arrival fabric_clk]

# Upstream lanes
set_input_delay {*}$link -max 450 [get_ports {up_data* up_valid*}]
set_input_delay {*}$link -min 0 [get_ports {up_data* up_valid*}]

# Downstream lanes
set_output_delay {*}$link -max 400 [get_ports {dn*_data* dn*_valid}]
set_output_delay {*}$link -min 0 [get_ports {dn*_data* dn*_valid}]

# Downstream ready: the PHY drives it from its own register, like the lane outputs
set_input_delay {*}$link -max 400 [get_ports dn*_ready]
set_input_delay {*}$link -min 0 [get_ports dn*_ready]

# AHB-Lite, HRESETn among the inputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan enable and test mode: 200 ps for the tester, the rest for the trees
set_input_delay {*}$link -max 200 [get_ports {scan_en test_mode}]
set_input_delay {*}$link -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 200 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]

# The flow times scan_en and test_mode as shift mode would: they change only
# between the tester's 100 MHz cycles, so their trees get one shift period
# into either clock domain, in place of a link cycle or a crossing's bound
if {$mode eq "flow"} {
  set_max_delay [expr {10 * $link_period}] -from [get_ports {scan_en test_mode}]
}

# Scan data: half the period each side for the tester; chain 20 is on fabric_clk
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$link -max [expr {$link_period / 2}] $link_scan_in
set_input_delay {*}$link -min 0 $link_scan_in
set_output_delay {*}$link -max [expr {$link_period / 2}] $link_scan_out
set_output_delay {*}$link -min 0 $link_scan_out
set_input_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max [expr {$fabric_period / 2}] [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]

# The flow times scan data as the shift mode does: the tester's half of the
# 10 ns shift period, not half a link cycle, bounds each chain's ends. The
# func mode cuts these setup checks (mstb_scan_func.sdc), so the shift
# mode's bound is the tighter of the two; hold stays as above
if {$mode eq "flow"} {
  set shift_budget 5000
  set_max_delay $shift_budget -from [get_ports scan_in*]
  set_max_delay $shift_budget -to [get_ports scan_out*]
}

# The link reset is asynchronous: bound its way to the two synchronizers,
# one in each domain (and to every register through the test bypass), to
# one link cycle, with no hold check. In the shift mode the tester drives it
# through the bypass like scan data, so it gets the tester's half of the
# shift period
set link_reset_bound [expr {$mode eq "shift" ? $link_period / 2 : 1000}]
if {$mode eq "flow"} {
  set link_reset_bound 5000
}
set_max_delay $link_reset_bound -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# The flow leaves test_mode free and so sees the bypass and the
# synchronizers at once: give the bypass the shift mode's bound, as above,
# and the synchronizers' first stages and the asynchronous resets func's
# one link cycle
if {$mode eq "flow"} {
  set link_reset_stages [get_pins {u_link_reset_sync/stage1*/D u_reg_bridge/u_link_state_sync.stage1*/D}]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports link_rst_n] \
    -to [concat $link_reset_stages [all_registers -async_pins]]
}

# HRESETn enters the link domain only through the crossing's two-flop
# synchronizer, and in test through its bypass: after its AHB budget it gets
# one link cycle, as link_rst_n does
set_max_delay [expr {1800 + $link_period}] -ignore_clock_latency -from [get_ports fabric_rst_n] \
  -to [get_clocks link_clk]

# Every link to fabric path is a crossing through a two-flop synchronizer or
# an asynchronous FIFO read behind one. Bound each to 800 ps, below one link
# cycle, so that no two Gray pointer steps overtake each other
set_max_delay 800 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks fabric_clk]

# Crossings keep their bound but take no hold check, since the clocks are asynchronous
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks fabric_clk]

# Every fabric to link path is such a crossing as well; the same bound holds
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks link_clk]

# Crossings keep their bound but take no hold check, since the clocks are asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks link_clk]
