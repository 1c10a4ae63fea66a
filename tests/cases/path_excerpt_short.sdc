# Path excerpt case with a two-stage worst hold path

source tests/cases/path_excerpt_case.sdc

# Let s reach r3 straight after the clock edge, so that its hold check fails
set_input_delay -min 0 -clock clk [get_ports s]

# Bound r1 to r2 without clock latency, which makes it the worst setup path
# and puts it in the path delay group
set_max_delay 120 -ignore_clock_latency -from [get_cells r1] -to [get_cells r2]
