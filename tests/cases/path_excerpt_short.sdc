# Path excerpt case with a two-stage worst hold path

source tests/cases/path_excerpt_case.sdc

# Let s reach r3 straight after the clock edge, so that its hold check fails
set_input_delay -min 0 -clock clk [get_ports s]
