# rx0 as the top's constraints give it in func (ps)
create_clock -name rx0_clk -period 2500 [get_ports rx0_clk]
set lanes [get_ports rx0_data*]
set_input_delay -clock rx0_clk -max 950 $lanes
set_input_delay -clock rx0_clk -min 300 $lanes
set_input_delay -clock rx0_clk -clock_fall -max 950 -add_delay $lanes
set_input_delay -clock rx0_clk -clock_fall -min 300 -add_delay $lanes
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_propagated_clock [all_clocks]
