#!/usr/bin/env python3
"""Writes the faulty layouts of the port-buffer check (top.def, port.def).

In the top, rx3_data[7] also drives a cell of the top. In the partition,
rx_data[5] meets an inverter, and rx_clk a buffer of another size.
Run from this folder; the DEFs it writes are committed with it.
"""

top = ["VERSION 5.8 ;", "DESIGN lsc_top ;", "UNITS DISTANCE MICRONS 1000 ;",
       "COMPONENTS 9 ;"]
top += [f"    - u_port{p} lsc_port + FIXED ( {p * 68000} 2970 ) N ;" for p in range(8)]
top += ["    - extra_load BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;", "END COMPONENTS"]
nets = []
for p in range(8):
    for lane in range(20):
        extra = " ( extra_load A )" if (p, lane) == (3, 7) else ""
        nets.append(f"    - rx{p}_data[{lane}] ( PIN rx{p}_data[{lane}] ) ( u_port{p} rx_data[{lane}] ){extra} + USE SIGNAL ;")
    nets.append(f"    - rx{p}_clk ( PIN rx{p}_clk ) ( u_port{p} rx_clk ) + USE SIGNAL ;")
top += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

port = ["VERSION 5.8 ;", "DESIGN lsc_port ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 21 ;"]
for lane in range(20):
    cell = "INVx2_ASAP7_75t_L" if lane == 5 else "BUFx6f_ASAP7_75t_L"
    port.append(f"    - capture_lane_buffer_{lane} {cell} + PLACED ( 0 0 ) N ;")
port += ["    - capture_root_buffer BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;", "END COMPONENTS"]
nets = [f"    - rx_data[{lane}] ( PIN rx_data[{lane}] ) ( capture_lane_buffer_{lane} A ) + USE SIGNAL ;" for lane in range(20)]
nets.append("    - rx_clk ( PIN rx_clk ) ( capture_root_buffer A ) + USE CLOCK ;")
port += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

with open("top.def", "w") as handle:
    handle.write("# written by make_case.py\n" + "\n".join(top) + "\n")
with open("port.def", "w") as handle:
    handle.write("# written by make_case.py\n" + "\n".join(port) + "\n")
