# SDC that timing_view_sdc.py must refuse (tests/views/views_scripts_test.sh):
# the clock port has a driving cell of its own beside the one on every input
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx12_ASAP7_75t_R -pin Y [get_ports link_clk]
set_load 5 [all_outputs]
