#!/usr/bin/env python3
"""The top's trace pins meet one matched row of port buffers.

Usage: check_port_buffers.py TOP_DEF PARTITION_LEF PARTITION_DEF CELL_LEF...

Sign-off's own electrical check judges the buffers. This check holds what
keeps the lanes and their clock matched: one buffer a pin, wired only from
the pin to the partition, all of one cell, orientation and row, each straight
above its pin and below its partition pin. Inside the partition, every lane
and rx_clk still meets one buffer input of one cell.
"""

import re
import sys
from collections import Counter

PORTS = 8
LANES = 20
STOPS = 9
SITE_MICRONS = 0.054
PARTITION = "lsc_port"

failures = []


def fail(message):
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


# DEF reading
# Nets are cut at their first "+", so the routed wiring of the top is never
# held in memory.
SECTIONS = ("COMPONENTS", "PINS", "NETS")


def def_statements(path, label):
    """Yields (section, statement) and the header's UNITS and DIEAREA."""
    section = None
    expected = 0
    count = 0
    parts = []
    cut = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", stripped)
                if match:
                    section, expected, count = match.group(1), int(match.group(2)), 0
                elif stripped.startswith(("UNITS ", "DIEAREA ")):
                    yield "HEADER", stripped
                continue
            if not parts and stripped.startswith("END " + section):
                if count != expected:
                    fail(f"{label}: {section} holds {count} entries, not the {expected} it declares")
                yield "END", section
                section = None
                continue
            pieces = line.split(";")
            for index, piece in enumerate(pieces):
                if not cut and piece.strip():
                    parts.append(piece)
                    cut = section == "NETS" and "+" in piece
                if index < len(pieces) - 1:
                    count += 1
                    yield section, " ".join(parts).strip()
                    parts = []
                    cut = False
    if section is not None:
        fail(f"{label}: no END {section}")


def read_def(path, label):
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "sections": set()}
    unparsed = []
    for section, text in def_statements(path, label):
        if section == "HEADER":
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            if text.startswith("UNITS"):
                layout["units"] = numbers[0]
            else:
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "END":
            layout["sections"].add(text)
        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not match:
                unparsed.append(text)
                continue
            placement = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            layout["components"][unescape(match.group(1))] = {
                "master": match.group(2),
                "place": (int(placement.group(1)), int(placement.group(2)), placement.group(3)) if placement else None,
            }
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if not match:
                unparsed.append(text)
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            rects = re.findall(r"\+\s+LAYER\s+\S+(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                               r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            layout["pins"][unescape(match.group(1))] = {
                "net": unescape(match.group(2)),
                "direction": direction.group(1) if direction else None,
                "rects": [tuple(int(value) for value in rect) for rect in rects],
                "places": [(int(x), int(y), orient) for x, y, orient in places],
                "ports": len(re.findall(r"\+\s+PORT\b", text)),
            }
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*)", text, re.S)
            head = match.group(2).split("+", 1)[0] if match else ""
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if not match or re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
                unparsed.append(text)
                continue
            layout["nets"][unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in pairs]
    for text in unparsed[:5]:
        fail(f"{label}: unparsed entry: {' '.join(text.split())[:100]}")
    if len(unparsed) > 5:
        fail(f"{label}: {len(unparsed) - 5} more unparsed entries")
    for section in SECTIONS:
        if section not in layout["sections"]:
            fail(f"{label}: no {section} section")
    if layout["units"] is None or layout["die"] is None:
        fail(f"{label}: no UNITS or DIEAREA")
    return layout


# LEF reading
def read_lef(paths):
    """Macro name -> size, origin and each pin's bounding box, in microns."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                tokens = line.replace(";", " ").split()
                if not tokens:
                    continue
                word = tokens[0]
                if word == "MACRO":
                    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                    macros[tokens[1]] = macro
                    macro_name = tokens[1]
                    pin = None
                elif macro is None:
                    continue
                elif word == "SIZE" and pin is None:
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[1]), float(tokens[2]))
                elif word == "PIN":
                    pin = tokens[1]
                    macro["pins"][pin] = []
                elif word == "OBS":
                    in_obs = True
                elif word == "RECT" and pin is not None and not in_obs:
                    numbers = [float(value) for value in tokens[1:] if value != "MASK"]
                    macro["pins"][pin].append(numbers[-4:])
                elif word == "END":
                    if len(tokens) == 1:
                        in_obs = False
                    elif tokens[1] == pin:
                        pin = None
                    elif tokens[1] == macro_name:
                        macro = None
    return macros


def trace_pins():
    """(top pin, partition pin, port, input) for every south trace pin."""
    for port in range(PORTS):
        for lane in range(LANES):
            yield f"rx{port}_data[{lane}]", f"rx_data[{lane}]", port, True
        yield f"rx{port}_clk", "rx_clk", port, True
        for stop in range(STOPS):
            yield f"rx{port}_stop[{stop}]", f"rx_stop[{stop}]", port, False


def base_name(pin):
    return pin.replace("[", "_").replace("]", "")


def pin_centre_x(pin):
    """x of a top pin's shape centre, for an unrotated pin."""
    if pin["ports"] > 1 or len(pin["places"]) != 1 or not pin["rects"]:
        return None
    x, y, orient = pin["places"][0]
    left = min(rect[0] for rect in pin["rects"])
    right = max(rect[2] for rect in pin["rects"])
    offset = (left + right) / 2
    if orient in ("N", "FS"):
        return x + offset
    if orient in ("S", "FN"):
        return x - offset
    return None


def centre_x(place, width, height):
    x, y, orient = place
    extent = width if orient in ("N", "S", "FN", "FS") else height
    return x + extent / 2


# Top: connections
def check_connections(top, partition_lef):
    components = top["components"]
    nets = top["nets"]
    pins = top["pins"]
    used = {}
    buffer_terms = {}
    for net, pairs in nets.items():
        for pair in pairs:
            used.setdefault(pair, []).append(net)
            if pair[0].startswith("port_buffer_"):
                buffer_terms.setdefault(pair[0], set()).add(pair[1])

    for port in range(PORTS):
        instance = components.get(f"u_port{port}")
        if instance is None:
            fail(f"top: no instance u_port{port}")
        elif instance["master"] != PARTITION:
            fail(f"top: u_port{port} is a {instance['master']}, not an {PARTITION}")

    wanted = {}
    checked = 0
    for name, inner, port, is_input in trace_pins():
        base = base_name(name)
        buffer = f"port_buffer_{base}"
        inner_net = f"{base}_partition"
        partition = f"u_port{port}"
        wanted[name] = buffer
        before = len(failures)

        pin = pins.get(name)
        if pin is None:
            fail(f"top: no pin {name}")
        else:
            if pin["net"] != name:
                fail(f"top: pin {name} is on net {pin['net']}, not {name}")
            direction = "INPUT" if is_input else "OUTPUT"
            if pin["direction"] != direction:
                fail(f"top: pin {name} is {pin['direction']}, not {direction}")
        if buffer not in components:
            fail(f"top: no instance {buffer}")
        if inner not in partition_lef["pins"]:
            fail(f"partition view: no pin {inner}")

        outer_side, inner_side = ("A", "Y") if is_input else ("Y", "A")
        for net, expected in ((name, [("PIN", name), (buffer, outer_side)]),
                              (inner_net, [(buffer, inner_side), (partition, inner)])):
            if net not in nets:
                fail(f"top: no net {net}")
            elif sorted(nets[net]) != sorted(expected):
                joined = " ".join(f"{inst}/{term}" for inst, term in nets[net])
                fail(f"top: {net} joins {joined}, not only "
                     + " and ".join(f"{inst}/{term}" for inst, term in expected))

        for pair, net in (((buffer, "A"), name if is_input else inner_net),
                          ((buffer, "Y"), inner_net if is_input else name),
                          ((partition, inner), inner_net)):
            others = [other for other in used.get(pair, []) if other not in (name, inner_net)]
            if others:
                fail(f"top: {pair[0]}/{pair[1]} is on {' '.join(others)} (its net is {net})")
        extra = sorted(buffer_terms.get(buffer, set()) - {"A", "Y"})
        if extra:
            fail(f"top: {buffer} has other pins connected: {' '.join(extra)}")
        if len(failures) == before:
            checked += 1

    for name, pin in pins.items():
        if re.fullmatch(r"rx\d+_(data\[\d+\]|clk|stop\[\d+\])", name) and name not in wanted:
            fail(f"top: trace pin {name} is not one of the {len(wanted)} expected")
    buffers = set(wanted.values())
    for name in components:
        if name.startswith("port_buffer_rx") and name not in buffers:
            fail(f"top: instance {name} is not one of the expected port buffers")
    return checked, len(wanted)


# Top: the buffer row
def check_row(top, partition_lef, cells):
    components = top["components"]
    units = top["units"]
    site = round(SITE_MICRONS * units)
    die_bottom = top["die"][1]
    partitions = [components[f"u_port{port}"]["place"] for port in range(PORTS)
                  if f"u_port{port}" in components and components[f"u_port{port}"]["place"]]
    if len(partitions) != PORTS:
        fail("top: not every partition is placed")
        return None
    partition_bottom = min(place[1] for place in partitions)
    partition_width = round(partition_lef["size"][0] * units)
    origin_x = partition_lef["origin"][0]

    buffers = {}
    for name, inner, port, is_input in trace_pins():
        instance = components.get(f"port_buffer_{base_name(name)}")
        if instance is None:
            continue
        if instance["place"] is None:
            fail(f"top: port_buffer_{base_name(name)} is not placed")
            continue
        buffers[name] = (instance, inner, port)
    if not buffers:
        fail("top: no placed port buffers")
        return None

    cell = Counter(instance["master"] for instance, _, _ in buffers.values()).most_common(1)[0][0]
    orient = Counter(instance["place"][2] for instance, _, _ in buffers.values()).most_common(1)[0][0]
    row_y = Counter(instance["place"][1] for instance, _, _ in buffers.values()).most_common(1)[0][0]
    if not cell.startswith("BUF"):
        fail(f"top: the port buffers are {cell}, not a buffer cell")
    pin_offset = 0
    partition_offset = 0
    for name, (instance, inner, port) in buffers.items():
        label = f"port_buffer_{base_name(name)}"
        x, y, placed_orient = instance["place"]
        if instance["master"] != cell:
            fail(f"top: {label} is {instance['master']}, not {cell}")
        if placed_orient != orient:
            fail(f"top: {label} is placed {placed_orient}, not {orient}")
        if y != row_y:
            fail(f"top: {label} is at y = {y / units:.3f} um, off the row at {row_y / units:.3f} um")
        size = cells.get(instance["master"], {}).get("size")
        if size is None:
            fail(f"top: {label}: no {instance['master']} in the cell LEFs")
            continue
        width, height = (round(value * units) for value in size)
        if y < die_bottom or y + height > partition_bottom:
            fail(f"top: {label} spans y = {y / units:.3f} to {(y + height) / units:.3f} um, "
                 f"outside the die edge {die_bottom / units:.3f} and the partitions at {partition_bottom / units:.3f} um")
        buffer_x = centre_x(instance["place"], width, height)

        pin = top["pins"].get(name)
        pin_x = pin_centre_x(pin) if pin else None
        if pin and pin_x is None:
            fail(f"top: pin {name} is not one shape with an unrotated placement")
        elif pin_x is not None:
            offset = abs(buffer_x - pin_x)
            pin_offset = max(pin_offset, offset)
            if offset > site:
                fail(f"top: {label} centre is {offset / units:.3f} um from its pin in x, over one site")

        rects = partition_lef["pins"].get(inner)
        partition_x, _, partition_orient = components[f"u_port{port}"]["place"]
        if rects:
            local = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2 + origin_x
            local = round(local * units)
            if partition_orient in ("N", "FS"):
                inner_x = partition_x + local
            elif partition_orient in ("S", "FN"):
                inner_x = partition_x + partition_width - local
            else:
                fail(f"top: u_port{port} is placed {partition_orient}, which this check does not read")
                continue
            offset = abs(buffer_x - inner_x)
            partition_offset = max(partition_offset, offset)
            if offset > site:
                fail(f"top: {label} centre is {offset / units:.3f} um from u_port{port}/{inner} in x, over one site")
    return {"cell": cell, "orient": orient, "row": row_y / units, "die": die_bottom / units,
            "partitions": partition_bottom / units, "pin_offset": pin_offset / units,
            "partition_offset": partition_offset / units, "placed": len(buffers)}


# Partition: the lanes' own buffers
def check_partition(layout):
    components = layout["components"]
    nets = layout["nets"]
    wanted = [f"rx_data[{lane}]" for lane in range(LANES)] + ["rx_clk"]
    cells = {}
    for name in wanted:
        if name not in nets:
            fail(f"partition: no net {name}")
            continue
        loads = [pair for pair in nets[name] if pair != ("PIN", name)]
        if len(loads) != 1 or len(nets[name]) != 2:
            joined = " ".join(f"{inst}/{term}" for inst, term in nets[name])
            fail(f"partition: {name} joins {joined}, not its pin and one buffer")
            continue
        inst, term = loads[0]
        if inst not in components:
            fail(f"partition: {name} meets {inst}, which is not among the components")
            continue
        master = components[inst]["master"]
        if not master.startswith("BUF") or term != "A":
            fail(f"partition: {name} meets {master} {inst}/{term}, not a buffer's input")
            continue
        cells[name] = master
    if len(set(cells.values())) > 1:
        fail(f"partition: the lanes and rx_clk meet different cells: {' '.join(sorted(set(cells.values())))}")
    return len(cells), len(wanted), sorted(set(cells.values()))


def main(argv):
    if len(argv) < 5:
        raise SystemExit(__doc__)
    top_def, partition_lef_path, partition_def, cell_lefs = argv[1], argv[2], argv[3], argv[4:]

    top = read_def(top_def, "top")
    partition_lef = read_lef([partition_lef_path]).get(PARTITION)
    cells = read_lef(cell_lefs)
    if partition_lef is None or partition_lef["size"] is None:
        fail(f"partition view: no {PARTITION} macro with a size")
    elif top["units"] and top["die"]:
        checked, total = check_connections(top, partition_lef)
        row = check_row(top, partition_lef, cells)
        print(f"top: {checked} of {total} trace pins wired only through their port buffer")
        if row:
            print(f"top: {row['placed']} port buffers, {row['cell']} {row['orient']}, row at y = {row['row']:.3f} um "
                  f"(die edge {row['die']:.3f}, partitions {row['partitions']:.3f}), largest x offset "
                  f"{row['pin_offset']:.3f} um to the pins, {row['partition_offset']:.3f} um to the partition pins")

    partition = read_def(partition_def, "partition")
    checked, total, masters = check_partition(partition)
    print(f"partition: {checked} of {total} rx pins meet one buffer input ({' '.join(masters)})")

    for message in failures:
        print("FAIL", message)
    if failures:
        return 1
    print("PASS every trace pin meets one port buffer in a matched row")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
