#!/usr/bin/env python3
"""Writes the case's netlist: one port of the top, its lanes and clock
through port buffers into a partition that holds only its capture flops."""

LANES = 20
# seeded faults: lane 3 passes two buffers, lanes 5 and 6 cross over on
# their way to the partition, and lane 9 passes an inverter
DOUBLE_BUFFER = 3
CROSSED = (5, 6)
INVERTED = 9


def partition():
    lines = ["module lsc_port (rx_clk, rx_data);",
             "  input rx_clk;",
             f"  input [{LANES - 1}:0] rx_data;",
             "  wire capture_clock_rise;",
             "  wire capture_clock_fall;"]
    lines += [f"  wire lane_{lane};" for lane in range(LANES)]
    lines += ["  BUFx2_ASAP7_75t_L clock_rise_buffer (.A(rx_clk), .Y(capture_clock_rise));",
              "  BUFx2_ASAP7_75t_L clock_fall_buffer (.A(rx_clk), .Y(capture_clock_fall));"]
    for lane in range(LANES):
        lines.append(f"  BUFx2_ASAP7_75t_L lane_buffer_{lane} (.A(rx_data[{lane}]), .Y(lane_{lane}));")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\u_trace_rx/capture_rise[{lane}]$_DFF_P_  "
                     f"(.CLK(capture_clock_rise), .D(lane_{lane}));")
        lines.append(f"  DFFLQNx1_ASAP7_75t_L \\u_trace_rx/capture_fall[{lane}]$_DFF_N_  "
                     f"(.CLK(capture_clock_fall), .D(lane_{lane}));")
    lines.append("endmodule")
    return lines


def top():
    lines = ["module lsc_top (rx0_clk, rx0_data);",
             "  input rx0_clk;",
             f"  input [{LANES - 1}:0] rx0_data;",
             "  wire rx0_clk_partition;"]
    lines += [f"  wire rx0_data_{lane}_partition;" for lane in range(LANES)]
    lines.append("  BUFx6f_ASAP7_75t_L port_buffer_rx0_clk (.A(rx0_clk), .Y(rx0_clk_partition));")
    for lane in range(LANES):
        net = f"rx0_data_{lane}_partition"
        if lane == DOUBLE_BUFFER:
            lines.append(f"  wire {net}_first;")
            lines.append(f"  BUFx6f_ASAP7_75t_L port_buffer_rx0_data_{lane} (.A(rx0_data[{lane}]), .Y({net}_first));")
            lines.append(f"  BUFx6f_ASAP7_75t_L port_buffer_rx0_data_{lane}_second (.A({net}_first), .Y({net}));")
        elif lane == INVERTED:
            lines.append(f"  INVx2_ASAP7_75t_L port_buffer_rx0_data_{lane} (.A(rx0_data[{lane}]), .Y({net}));")
        else:
            lines.append(f"  BUFx6f_ASAP7_75t_L port_buffer_rx0_data_{lane} (.A(rx0_data[{lane}]), .Y({net}));")
    pins = []
    for lane in range(LANES):
        source = {CROSSED[0]: CROSSED[1], CROSSED[1]: CROSSED[0]}.get(lane, lane)
        pins.append(f"rx0_data_{source}_partition")
    lines.append(f"  lsc_port u_port0 (.rx_clk(rx0_clk_partition), .rx_data({{{', '.join(reversed(pins))}}}));")
    lines.append("endmodule")
    return lines


print("\n".join(partition() + [""] + top()))
