# the test netlist of banned cells, at a period that the threshold-voltage swap alone can't meet
create_clock -name clk -period 230 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 40 -clock clk [get_ports {a b c d e f enable}]
set_output_delay 40 -clock clk [get_ports q]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
