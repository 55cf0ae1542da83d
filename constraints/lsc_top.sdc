# Gaillardia-LSC top level, modes func and shift (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without
# it and gets the functional clocks with scan_en and scan_mode left free, so
# that the shift paths get hold repair as well.
set mode func
set test_pins_held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set test_pins_held 1
}

# bypass gate of the divider, by either separator of a flat netlist
set bypass_out [get_pins -quiet u_csr_clock/u_bypass/u_mux/Y]
if {[llength $bypass_out] == 0} {
  set bypass_out [get_pins u_csr_clock.u_bypass.u_mux/Y]
}

set rx_ports {0 1 2 3 4 5 6 7}

# clocks, func
if {$mode eq "func"} {
  create_clock -name clk_core -period 740.7 [get_ports clk_core]
  set_clock_uncertainty -setup 22.2 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]

  # A generated clock on the divider register's own output crashes the tree
  # builder, so clk_csr is defined on the bypass gate that follows it.
  create_generated_clock -name clk_csr -source [get_ports clk_core] -divide_by 2 $bypass_out
  set_clock_uncertainty -setup 44.4 [get_clocks clk_csr]
  set_clock_uncertainty -hold 8 [get_clocks clk_csr]

  create_generated_clock -name clk_csr_out -source $bypass_out -master_clock clk_csr -divide_by 1 [get_ports clk_csr]
  set_clock_uncertainty -setup 44.4 [get_clocks clk_csr_out]
  set_clock_uncertainty -hold 8 [get_clocks clk_csr_out]

  create_clock -name clk_host -period 1000 [get_ports clk_host]
  set_clock_uncertainty -setup 30 [get_clocks clk_host]
  set_clock_uncertainty -hold 8 [get_clocks clk_host]

  # The link's duty cycle of 50 +/- 5% moves the falling edge by up to
  # 125 ps, which we add to every half-cycle path of each rx clock.
  foreach port $rx_ports {
    set clock rx${port}_clk
    create_clock -name $clock -period 2500 [get_ports $clock]
    set_clock_uncertainty -setup 75 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
    set_clock_uncertainty -rise_from $clock -fall_to $clock -setup 200
    set_clock_uncertainty -rise_from $clock -fall_to $clock -hold 133
    set_clock_uncertainty -fall_from $clock -rise_to $clock -setup 200
    set_clock_uncertainty -fall_from $clock -rise_to $clock -hold 133
  }
}

# clocks, shift
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
  create_clock -name clk_host -period 10000 [get_ports clk_host]
  foreach port $rx_ports {
    create_clock -name rx${port}_clk -period 10000 [get_ports rx${port}_clk]
  }

  # clk_core reaches the clk_csr registers and pin through the bypass here.
  create_generated_clock -name clk_csr_out -source $bypass_out -master_clock clk_core -divide_by 1 [get_ports clk_csr]

  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# test pins
if {$test_pins_held && $mode eq "func"} {
  # Functional mode holds both test pins low: the divider drives clk_csr and
  # the resets pass their synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$test_pins_held && $mode eq "shift"} {
  # Shift holds both test pins high: clk_core drives clk_csr through the
  # bypass, the resets pass around their synchronizers and the chains shift.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# budgets, func
if {$mode eq "func"} {

  # trace lanes, center-aligned on both edges of their own clock pin
  foreach port $rx_ports {
    set lanes [get_ports rx${port}_data*]
    set_input_delay -clock rx${port}_clk -max 950 $lanes
    set_input_delay -clock rx${port}_clk -min 300 $lanes
    set_input_delay -clock rx${port}_clk -clock_fall -max 950 -add_delay $lanes
    set_input_delay -clock rx${port}_clk -clock_fall -min 300 -add_delay $lanes
  }

  # stop outputs
  set core [at_mean_arrival clk_core]
  set_output_delay {*}$core -max 300 [get_ports rx*_stop*]
  set_output_delay {*}$core -min 0 [get_ports rx*_stop*]

  # host streams
  set host [at_mean_arrival clk_host]
  set stream_in [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tvalid m_axis_tready}]
  set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
  set_input_delay {*}$host -max 400 $stream_in
  set_input_delay {*}$host -min 0 $stream_in
  set_output_delay {*}$host -max 400 $stream_out
  set_output_delay {*}$host -min 0 $stream_out

  # register port, against the clk_csr pin
  set register_in [get_ports -filter "direction == input" s_axil_*]
  set register_out [get_ports -filter "direction == output" s_axil_*]
  set_input_delay -clock clk_csr_out -max 750 $register_in
  set_input_delay -clock clk_csr_out -min 0 $register_in
  set_output_delay -clock clk_csr_out -max 750 $register_out
  set_output_delay -clock clk_csr_out -min 0 $register_out

  # Scan chains, each on the clock of its flops, with 30% of its period
  # outside as in shift. Each chain starts and ends at the flops next to its
  # pins.
  set chain_budgets {clk_core 222.2 clk_core 222.2 clk_core 222.2 clk_core 222.2}
  foreach port $rx_ports {
    lappend chain_budgets rx${port}_clk 750
  }
  lappend chain_budgets clk_csr 444.4 clk_host 300
  set chain 0
  foreach {clock budget} $chain_budgets {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    incr chain
  }

  # Two groups of scan paths miss that budget on the top's wires alone.
  # Chains 4 to 11 run up to 480 um from the north pins to the partitions
  # and start there on a falling-edge flop, half an rx clock cycle later.
  # Chains 0 to 3 leave port 7 at the east end of the partition row, 400 um
  # from their pins. Neither path carries anything in this mode: scan_en is
  # 0, so no flop takes its scan input, and the chain outputs are
  # don't-care. Equivalence with the RTL, proved with scan_en at 0 and the
  # scan outputs left out, shows both. We bound them to one period of their
  # clock in place of the budget, so the outputs take no outside delay, and
  # both keep their hold checks. The exits' bound leaves out the clock's
  # insertion, which the output has no clock edge to match.
  set rx_chain_ins [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
  set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_max_delay 2500 -from $rx_chain_ins
  set_output_delay {*}$core -max 0 $core_chain_outs
  set_max_delay 740.7 -ignore_clock_latency -to $core_chain_outs
}

# budgets, shift: 30% of the shift period each way
if {$mode eq "shift"} {
  foreach port $rx_ports {
    set outside [at_mean_arrival rx${port}_clk]
    set_input_delay {*}$outside -max 3000 [get_ports rx${port}_data*]
    set_input_delay {*}$outside -min 0 [get_ports rx${port}_data*]
  }

  set core [at_mean_arrival clk_core]
  set_output_delay {*}$core -max 3000 [get_ports rx*_stop*]
  set_output_delay {*}$core -min 0 [get_ports rx*_stop*]

  set host [at_mean_arrival clk_host]
  set stream_in [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tvalid m_axis_tready}]
  set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
  set_input_delay {*}$host -max 3000 $stream_in
  set_input_delay {*}$host -min 0 $stream_in
  set_output_delay {*}$host -max 3000 $stream_out
  set_output_delay {*}$host -min 0 $stream_out

  set register_in [get_ports -filter "direction == input" s_axil_*]
  set register_out [get_ports -filter "direction == output" s_axil_*]
  set_input_delay -clock clk_csr_out -max 3000 $register_in
  set_input_delay -clock clk_csr_out -min 0 $register_in
  set_output_delay -clock clk_csr_out -max 3000 $register_out
  set_output_delay -clock clk_csr_out -min 0 $register_out

  # chains 0 to 3 and 12 on clk_core, 4 to 11 on the rx clocks, 13 on clk_host
  set chain_clocks {clk_core clk_core clk_core clk_core}
  foreach port $rx_ports {
    lappend chain_clocks rx${port}_clk
  }
  lappend chain_clocks clk_core clk_host
  set chain 0
  foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 3000 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 3000 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
    incr chain
  }
}

# resets
# The resets are asynchronous and enter through reset synchronizers, so we
# bound them and leave hold to the synchronizers. In func the bound is one
# clk_core period. In shift they pass around the synchronizers to registers
# that take them as data. The tester holds them through each shift cycle,
# so there they get its 30% like every other input, and a bound of one
# shift period.
set resets [get_ports {rst_core_n rst_csr_n rst_host_n}]
if {$mode eq "func"} {
  set_max_delay 740.7 -ignore_clock_latency -from $resets

  # The host reset is the host streams' AXI reset, shared with the host
  # fabric, and its assertion reaches s_axis_tready at once through the host
  # synchronizer's clear. The same bound times that path, less the pin's
  # output budget.

  # Each synchronizer's bypass gate passes its raw reset only with scan_mode
  # high, but the timer keeps the arc from that input with scan_mode held
  # low. Paths from a reset pin through those inputs keep the shift bound.
  set bypass_inputs {}
  foreach sync {u_reset_core u_reset_core_notice u_reset_divider u_reset_host_core u_reset_host u_reset_core_host
      u_reset_csr u_reset_csr_port u_reset_overlap} {
    set pin [get_pins -quiet $sync/u_bypass/B1]
    if {[llength $pin] == 0} {
      set pin [get_pins $sync.u_bypass/B1]
    }
    lappend bypass_inputs $pin
  }
  set_max_delay 10000 -ignore_clock_latency -from $resets -through $bypass_inputs

  # Whether the register and core resets overlap is decided where both pins
  # meet at one gate, and the interface keeps their opposite edges 0.3 ns
  # apart. Each pin reaches the overlap synchronizer's clears within 200 ps,
  # so the two arrive at most 200 ps apart and the gap survives the gate.
  set overlap_clears [get_pins -quiet u_reset_overlap/stage*/RESETN]
  if {[llength $overlap_clears] == 0} {
    set overlap_clears [get_pins u_reset_overlap.stage*/RESETN]
  }
  set_max_delay 200 -ignore_clock_latency -from [get_ports {rst_csr_n rst_core_n}] \
    -through [get_pins u_reset_overlap_gate/Y] -to $overlap_clears

  # The overlap clear also holds the register port's ready signals low, and
  # they fall at once with it, while the fabric is in reset. The timer does
  # not follow a register's asynchronous clear to its output, so with the
  # test pins held that fall is untimed. With them free, as in the flow, it
  # sees the fall through the synchronizer's bypass gate, and we give that
  # path the bound of every reset path, one clk_core period inside the
  # block, to which the ready pins' output budget of 750 ps is added.
  if {!$test_pins_held} {
    set_max_delay 1490.7 -ignore_clock_latency -from [get_ports {rst_csr_n rst_core_n}] \
      -through [get_pins u_reset_overlap_gate/Y] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
  }
}
if {$mode eq "shift"} {
  set core [at_mean_arrival clk_core]
  set_input_delay {*}$core -max 3000 $resets
  set_input_delay {*}$core -min 0 $resets
  set_max_delay 10000 -ignore_clock_latency -from $resets
}
set_false_path -hold -from $resets

# clk_host and clk_core
# The host streams cross in Gray-pointer FIFOs and the reset notices in
# synchronizers, so we bound those paths to one clk_core period and leave
# hold to the synchronizers.
if {$mode eq "func"} {
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
}

# rx clocks and clk_core inside the partitions
# Flat timing sees the partitions' own crossings, which their constraints
# bound to one clk_core period with hold left to the synchronizers. Read as
# timing views, the partitions hold no such paths, so the exceptions are
# set only where the partitions' cells are linked in.
if {[llength [get_cells -quiet u_port0/*]]} {
  foreach port $rx_ports {
    if {$mode eq "func"} {
      set_max_delay 740.7 -ignore_clock_latency -from [get_clocks rx${port}_clk] -to [get_clocks clk_core]
      set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx${port}_clk]
    }
    set_false_path -hold -from [get_clocks rx${port}_clk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx${port}_clk]
  }
}

# In shift the tester runs every clock at one period, and the paths between
# them carry nothing, since every flop takes its scan input. They keep the
# shift period for setup, and we leave out hold, which would otherwise ask
# for delay across the difference of the two trees.
if {$mode eq "shift"} {
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
}

# rx lanes in shift
# The lanes' only loads, the capture flops, take their scan input while
# scan_en is high, so in shift the lanes carry nothing that a flop takes.
# We treat them there as asynchronous, like the resets: bound to one shift
# period, with hold left out. The scan shift bench moves every lane at each
# edge of its rx clock and still shifts every chain exactly.
if {$mode eq "shift"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rx*_data*]
  set_false_path -hold -from [get_ports rx*_data*]
}
