# Path excerpt case constraints

create_clock -name clk -period 200 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay 20 -clock clk [get_ports d]
set_input_delay -max 20 -clock clk [get_ports s]
set_input_delay -min 80 -clock clk [get_ports s]
set_output_delay -max 20 -clock clk [get_ports {q t}]
set_output_delay -min 0 -clock clk [get_ports {q t}]
