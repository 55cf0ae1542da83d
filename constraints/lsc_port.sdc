# Port partition, modes func and shift (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without
# it and gets the functional clocks with scan_en and scan_mode left free, so
# that the shift paths get hold repair as well.
set mode func
set test_pins_held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set test_pins_held 1
}

set core_in [get_ports {rst_core_n cfg_* ret_* egr_ready}]
set core_out [get_ports {win_* egr_valid egr_data* egr_last sts_*}]

# clocks, func
if {$mode eq "func"} {
  create_clock -name clk_core -period 740.7 [get_ports clk_core]
  set_clock_uncertainty -setup 22.2 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]

  # The link's duty cycle of 50 +/- 5% moves the falling edge by up to
  # 125 ps, which we add to every half-cycle path of rx_clk.
  create_clock -name rx_clk -period 2500 [get_ports rx_clk]
  set_clock_uncertainty -setup 75 [get_clocks rx_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk]
  set_clock_uncertainty -rise_from rx_clk -fall_to rx_clk -setup 200
  set_clock_uncertainty -rise_from rx_clk -fall_to rx_clk -hold 133
  set_clock_uncertainty -fall_from rx_clk -rise_to rx_clk -setup 200
  set_clock_uncertainty -fall_from rx_clk -rise_to rx_clk -hold 133
}

# clocks, shift
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name rx_clk -period 10000 [get_ports rx_clk]
  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
if {$test_pins_held && $mode eq "func"} {
  # Functional mode holds both test pins low, so the rx reset passes its
  # synchronizer.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$test_pins_held && $mode eq "shift"} {
  # Shift holds both test pins high, so the rx reset passes around its
  # synchronizer and the chains shift.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# budgets, func
if {$mode eq "func"} {

  # trace lanes, center-aligned on both edges of the rx_clk pin
  set lanes [get_ports rx_data*]
  set_input_delay -clock rx_clk -max 950 $lanes
  set_input_delay -clock rx_clk -min 300 $lanes
  set_input_delay -clock rx_clk -clock_fall -max 950 -add_delay $lanes
  set_input_delay -clock rx_clk -clock_fall -min 300 -add_delay $lanes

  # Stop outputs: the top's 300 ps at its pin plus 40 ps for its port
  # buffer and the 3 um from our south edge to the die edge.
  set core [at_mean_arrival clk_core]
  set_output_delay {*}$core -max 340 [get_ports rx_stop*]
  set_output_delay {*}$core -min 0 [get_ports rx_stop*]

  # Channel ports. A flop-to-flop path between a column register of the top
  # and one of ours has 740.7 - 22.2 = 718.5 ps. The top's side takes 300 ps
  # of it: 60 for the clock to output of its register at SS, 120 for the
  # buffered wire across the strip (up to 100 um) and 120 for the clk_core
  # skew allowed across the hierarchy. That leaves 418 ps for our own wire
  # from pin to register and its setup, and the outputs mirror it. The
  # minimum of 0 takes the top's clock to output and wire at the fast
  # corner to cover the skew between the two levels' balanced trees.
  set_input_delay {*}$core -max 300 $core_in
  set_input_delay {*}$core -min 0 $core_in
  set_output_delay {*}$core -max 300 $core_out
  set_output_delay {*}$core -min 0 $core_out

  # Scan chains 0 to 3 on clk_core and 4 on rx_clk, with 30% of the period
  # outside as in shift. Each chain starts and ends at the flops next to its
  # pins.
  set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_input_delay {*}$core -max 222.2 $core_chains
  set_input_delay {*}$core -min 0 $core_chains
  set_output_delay {*}$core -max 222.2 $core_chain_outs
  set_output_delay {*}$core -min 0 $core_chain_outs

  set rx [at_mean_arrival rx_clk]
  set_input_delay {*}$rx -max 750 [get_ports scan_in[4]]
  set_input_delay {*}$rx -min 0 [get_ports scan_in[4]]
  set_output_delay {*}$rx -max 750 [get_ports scan_out[4]]
  set_output_delay {*}$rx -min 0 [get_ports scan_out[4]]
}

# budgets, shift: 30% of the shift period each way
if {$mode eq "shift"} {
  set rx [at_mean_arrival rx_clk]
  set_input_delay {*}$rx -max 3000 [get_ports {rx_data* scan_in[4]}]
  set_input_delay {*}$rx -min 0 [get_ports {rx_data* scan_in[4]}]
  set_output_delay {*}$rx -max 3000 [get_ports scan_out[4]]
  set_output_delay {*}$rx -min 0 [get_ports scan_out[4]]

  set core [at_mean_arrival clk_core]
  set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_input_delay {*}$core -max 3000 [concat $core_in $core_chains]
  set_input_delay {*}$core -min 0 [concat $core_in $core_chains]
  set_output_delay {*}$core -max 3000 [concat $core_out $core_chain_outs [get_ports rx_stop*]]
  set_output_delay {*}$core -min 0 [concat $core_out $core_chain_outs [get_ports rx_stop*]]
}

# rx_clk and clk_core
# Records cross in a Gray-pointer FIFO, and the lock state and the resets in
# synchronizers, so we bound those paths to one clk_core period and leave
# hold to the synchronizers.
if {$mode eq "func"} {
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
}

# In shift the tester runs both clocks at one period, and the paths between
# them carry nothing, since every flop takes its scan input. They keep the
# shift period for setup, and we leave out hold, which would otherwise ask
# for delay across the difference of the two trees.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
}

# rx lanes in shift
# The lanes' only loads, the capture flops, take their scan input while
# scan_en is high, so in shift the lanes carry nothing that a flop takes.
# We treat them there as asynchronous, like the resets: bound to one shift
# period, with hold left out. The scan shift bench moves every lane at each
# edge of rx_clk and still shifts every chain exactly.
if {$mode eq "shift"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rx_data*]
  set_false_path -hold -from [get_ports rx_data*]
}
