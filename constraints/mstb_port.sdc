# Port partition timing constraints

# Mode: func and shift come from sign-off; the flow leaves scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "mstb_port.sdc: unknown mode $mode"
}
set period [expr {$mode eq "shift" ? 10000 : 1000}]

# Link clock
create_clock -name link_clk -period $period [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they take 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en low in func, so that only functional paths are timed
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en high in shift, so that only the chains are timed
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports {link_rst_n pl_* cfg_* dn_ready scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports link_clk]
}
set_load 2 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival link_clk]

# Read the budgets derived from the routed top (make port-budgets). Each
# bus takes the tighter of its planned budget and the derived one, so that
# the partition covers the top it sits in. The flow takes func's, since it
# times at the link period: with the planned budgets alone it read +5.5 ps
# where sign-off read -1.2 ps on dn_ready (runs 21). The budget script
# names its own file, or none, in ::port_budget_file
set budget_file constraints/mstb_port_budgets.tcl
if {[info exists ::port_budget_file]} {
  set budget_file $::port_budget_file
}
if {$budget_file ne ""} {
  source $budget_file
}
proc bus_budget {bus side planned} {
  global mode port_budget
  set budget_mode [expr {$mode eq "flow" ? "func" : $mode}]
  if {![info exists port_budget($budget_mode,$bus,$side)]} {
    return $planned
  }
  set derived $port_budget($budget_mode,$bus,$side)
  return [expr {$side eq "max" ? max($planned, $derived) : min($planned, $derived)}]
}

# Registered inputs: the top's wire takes 650 ps
set_input_delay {*}$outside -max [bus_budget pl max 650] [get_ports pl_*]
set_input_delay {*}$outside -max [bus_budget cfg max 650] [get_ports cfg_*]
set_input_delay {*}$outside -max [bus_budget link_rst_n max 650] [get_ports link_rst_n]
set_input_delay {*}$outside -min [bus_budget cfg min 0] [get_ports cfg_*]
set_input_delay {*}$outside -min [bus_budget link_rst_n min 0] [get_ports link_rst_n]

# Payload inputs may change 30 ps before the edge, which keeps 30 ps of hold
# margin inside the partition against a balance error at the top
set_input_delay {*}$outside -min [bus_budget pl min -30] [get_ports pl_*]

# Registered outputs: the top's wire takes 650 ps
set_output_delay {*}$outside -max [bus_budget sts max 650] [get_ports sts_*]
set_output_delay {*}$outside -min [bus_budget sts min 0] [get_ports sts_*]

# Lane outputs: 400 ps at the die edge and 50 ps for the top's buffer
set_output_delay {*}$outside -max [bus_budget dn_lane max 450] [get_ports {dn_data* dn_valid}]
set_output_delay {*}$outside -min [bus_budget dn_lane min 0] [get_ports {dn_data* dn_valid}]

# Lane ready loads the output stage directly: 400 ps outside and 50 ps at the top
set_input_delay {*}$outside -max [bus_budget dn_ready max 450] [get_ports dn_ready]
set_input_delay {*}$outside -min [bus_budget dn_ready min 0] [get_ports dn_ready]

# Scan enable: 400 ps for the tester and the top's tree
set_input_delay {*}$outside -max [bus_budget scan_en max 400] [get_ports scan_en]
set_input_delay {*}$outside -min [bus_budget scan_en min 0] [get_ports scan_en]

# Scan data: half the period each side for the tester and the top
set scan_budget [expr {$period / 2}]
set_input_delay {*}$outside -max [bus_budget scan_in max $scan_budget] [get_ports scan_in*]
set_input_delay {*}$outside -min [bus_budget scan_in min 0] [get_ports scan_in*]
set_output_delay {*}$outside -max [bus_budget scan_out max $scan_budget] [get_ports scan_out*]
set_output_delay {*}$outside -min [bus_budget scan_out min 0] [get_ports scan_out*]
