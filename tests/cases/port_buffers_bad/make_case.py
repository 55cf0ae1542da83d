#!/usr/bin/env python3
"""Writes the faulty layouts of the port-buffer check and the FAIL lines they must raise.

Run from this folder. It writes top.def, port.lef, cells.lef, port.def and
expected_failures.txt, which are committed with it.
"""

PORTS = 8
LANES = 20
STOPS = 9
SITE = 54
EDGE_X = 3024
COLUMN_PITCH = 73440
ROW_Y = 3240
ROW_HEIGHT = 270
PARTITION_Y = 5130
PIN_PITCH = 864
FIRST_PIN = 20028
WIDTHS = {"BUFx6f_ASAP7_75t_L": 540, "BUFx4f_ASAP7_75t_L": 432}
CELL = "BUFx6f_ASAP7_75t_L"


def column(port):
    return port if port < 4 else port + 1


def trace_pins():
    for port in range(PORTS):
        inner = [(f"rx_data[{lane}]", True) for lane in range(LANES)] + [("rx_clk", True)]
        inner += [(f"rx_stop[{stop}]", False) for stop in range(STOPS)]
        for index, (pin, is_input) in enumerate(inner):
            name = "rx%d_%s" % (port, pin[3:])
            yield name, pin, port, is_input, FIRST_PIN + index * PIN_PITCH


def base_name(pin):
    return pin.replace("[", "_").replace("]", "")


def buffer_x(pin_x, width):
    return EDGE_X + round((pin_x - width / 2 - EDGE_X) / SITE) * SITE


expected = []

# Faults of the top
missing_net = "rx1_data_3_partition"
missing_buffer = "port_buffer_rx2_clk"
missing_pin = "rx5_stop[2]"
other_cell = ("port_buffer_rx4_data_11", "BUFx4f_ASAP7_75t_L")
other_orient = "port_buffer_rx0_data_5"
off_row = "port_buffer_rx6_clk"
off_band = "port_buffer_rx1_stop_0"
pin_moved = ("rx7_stop[8]", 3 * SITE)
both_moved = ("rx1_data[19]", 4 * SITE)
reversed_stop = "rx4_stop[6]"

components = [f"    - u_port{port} lsc_port + FIXED ( {EDGE_X + column(port) * COLUMN_PITCH} {PARTITION_Y} ) N ;"
              for port in range(PORTS)]
components.append("    - extra_load BUFx2_ASAP7_75t_L + PLACED ( 100008 100170 ) N ;")
pins = []
nets = []
for name, inner, port, is_input, offset in trace_pins():
    base = base_name(name)
    buffer = f"port_buffer_{base}"
    inner_net = f"{base}_partition"
    pin_x = EDGE_X + column(port) * COLUMN_PITCH + offset
    inner_x = pin_x

    cell = other_cell[1] if buffer == other_cell[0] else CELL
    x = buffer_x(pin_x, WIDTHS[cell])
    y = ROW_Y
    orient = "N" if buffer == other_orient else "FS"
    if buffer == off_row:
        y = ROW_Y + ROW_HEIGHT
        expected.append(f"top: {buffer} is at y = {y / 1000:.3f} um, off the row at {ROW_Y / 1000:.3f} um")
    if buffer == off_band:
        y = PARTITION_Y
        expected.append(f"top: {buffer} is at y = {y / 1000:.3f} um, off the row at {ROW_Y / 1000:.3f} um")
        expected.append(f"top: {buffer} spans y = {y / 1000:.3f} to {(y + ROW_HEIGHT) / 1000:.3f} um, "
                        f"outside the die edge 0.000 and the partitions at {PARTITION_Y / 1000:.3f} um")
    if name == pin_moved[0]:
        pin_x += pin_moved[1]
    if name == both_moved[0]:
        pin_x += both_moved[1]
        x += both_moved[1]
    centre = x + WIDTHS[cell] / 2
    if abs(centre - pin_x) > SITE:
        expected.append(f"top: {buffer} centre is {abs(centre - pin_x) / 1000:.3f} um from its pin in x, over one site")
    if abs(centre - inner_x) > SITE:
        expected.append(f"top: {buffer} centre is {abs(centre - inner_x) / 1000:.3f} um "
                        f"from u_port{port}/{inner} in x, over one site")
    if cell != CELL:
        expected.append(f"top: {buffer} is {cell}, not {CELL}")
    if orient != "FS":
        expected.append(f"top: {buffer} is placed {orient}, not FS")

    if buffer == missing_buffer:
        expected.append(f"top: no instance {buffer}")
    else:
        components.append(f"    - {buffer} {cell} + FIXED ( {x} {y} ) {orient} ;")
    if name == missing_pin:
        expected.append(f"top: no pin {name}")
    else:
        direction = "INPUT" if is_input else "OUTPUT"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER M5 ( -12 -200 ) ( 12 200 )\n        + FIXED ( {pin_x} 0 ) N ;")

    outer_term, inner_term = ("A", "Y") if is_input or name == reversed_stop else ("Y", "A")
    outer = f"( PIN {name} ) ( {buffer} {outer_term} )"
    if name == "rx3_data[7]":
        outer += " ( extra_load A )"
        expected.append(f"top: {name} joins PIN/{name} {buffer}/A extra_load/A, not only PIN/{name} and {buffer}/A")
    nets.append(f"    - {name} {outer} + USE SIGNAL ;")
    if inner_net == missing_net:
        expected.append(f"top: no net {inner_net}")
    else:
        nets.append(f"    - {inner_net} ( {buffer} {inner_term} ) ( u_port{port} {inner} ) + USE SIGNAL ;")
    if name == reversed_stop:
        expected.append(f"top: {name} joins PIN/{name} {buffer}/A, not only PIN/{name} and {buffer}/Y")
        expected.append(f"top: {inner_net} joins {buffer}/Y u_port{port}/{inner}, "
                        f"not only {buffer}/A and u_port{port}/{inner}")

nets.append("    - spare_tie ( extra_load Y ) extra_load ) + USE SIGNAL ;")
expected.append("top: unparsed entry: - spare_tie ( extra_load Y ) extra_load ) + USE SIGNAL")

top = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN lsc_top ;",
       "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 658800 299970 ) ;"]
top += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
top += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
top += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

# Partition view and cells
view = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "UNITS", "    DATABASE MICRONS 1000 ;",
        "END UNITS", "", "MACRO lsc_port", "  CLASS BLOCK ;", "  SIZE 65.232 BY 134.46 ;"]
for name, inner, port, is_input, offset in trace_pins():
    if port:
        continue
    view += [f"  PIN {inner}", f"    DIRECTION {'INPUT' if is_input else 'OUTPUT'} ;", "    USE SIGNAL ;",
             "    PORT", "      LAYER M5 ;",
             f"        RECT  {(offset - 12) / 1000:.3f} -0.2 {(offset + 12) / 1000:.3f} 0.2 ;", "    END",
             f"  END {inner}"]
view += ["END lsc_port", "", "END LIBRARY"]

cells = ["VERSION 5.8 ;"]
for cell, width in WIDTHS.items():
    cells += [f"MACRO {cell}", "  CLASS CORE ;", f"  SIZE {width / 1000:.3f} BY 0.27 ;", f"END {cell}"]
cells.append("END LIBRARY")

# Faults of the partition
# rx_data[5] meets an inverter, and rx_clk a buffer of another size.
port = ["VERSION 5.8 ;", "DESIGN lsc_port ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 65232 134460 ) ;",
        "COMPONENTS 21 ;"]
for lane in range(LANES):
    cell = "INVx2_ASAP7_75t_L" if lane == 5 else CELL
    port.append(f"    - capture_lane_buffer_{lane} {cell} + PLACED ( 0 0 ) N ;")
port += ["    - capture_root_buffer BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;", "END COMPONENTS", "PINS 0 ;", "END PINS"]
partition_nets = [f"    - rx_data[{lane}] ( PIN rx_data[{lane}] ) ( capture_lane_buffer_{lane} A ) + USE SIGNAL ;"
                  for lane in range(LANES)]
partition_nets.append("    - rx_clk ( PIN rx_clk ) ( capture_root_buffer A ) + USE CLOCK ;")
port += [f"NETS {len(partition_nets)} ;"] + partition_nets + ["END NETS", "END DESIGN"]
expected.append("partition: rx_data[5] meets INVx2_ASAP7_75t_L capture_lane_buffer_5/A, not a buffer's input")
expected.append("partition: the lanes and rx_clk meet different cells: "
                "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L")

for path, lines in (("top.def", top), ("port.lef", view), ("cells.lef", cells), ("port.def", port)):
    with open(path, "w") as handle:
        handle.write("# written by make_case.py\n" + "\n".join(lines) + "\n")
with open("expected_failures.txt", "w") as handle:
    handle.write("# written by make_case.py\n" + "".join(f"FAIL {line}\n" for line in sorted(expected)))
