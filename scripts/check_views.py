#!/usr/bin/env python3
"""Hand-off views of one level checked against the layout they came from."""

import argparse
import gzip
import re
import statistics
import sys

# corner names and the cell libraries' operating points
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
SUPPLY_USES = {"POWER", "GROUND"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# layout
def read_def(path):
    """Die size in um, signal pins with their direction, and pins on clock nets."""
    units = None
    die = None
    pins = {}
    clock_pins = set()
    section = None
    pending = ""
    net_pins = []
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle")
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif re.match(r"^PINS \d+", text):
                section = "pins"
            elif re.match(r"^NETS \d+", text):
                section = "nets"
            elif text.startswith("END PINS") or text.startswith("END NETS"):
                if text.startswith("END NETS"):
                    break
                section = None
            elif section == "pins":
                pending += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*- (\S+) .*\+ DIRECTION (\w+)", pending)
                    use = re.search(r"\+ USE (\w+)", pending)
                    if match and not (use and use.group(1) in SUPPLY_USES):
                        pins[match.group(1)] = match.group(2).lower()
                    pending = ""
            elif section == "nets":
                if text.startswith("- "):
                    net_pins = []
                net_pins += re.findall(r"\( PIN (\S+) \)", text)
                if "+ USE CLOCK" in text:
                    clock_pins.update(net_pins)
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die area or pins")
    return (die[0] / units, die[1] / units), pins, clock_pins


def read_lef(path, level):
    size = None
    pins = {}
    macro = None
    pin = None
    direction = None
    use = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != level:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, None
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";").upper()
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in SUPPLY_USES:
                    pins[pin] = direction
                pin = None
    if size is None:
        raise ValueError(f"{path}: no macro {level} with a size")
    return size, pins


def read_netlist_ports(path, level):
    """Ports of the level's module, with buses expanded."""
    ports = {}
    inside = False
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                inside = re.match(rf"module\s+\\?{re.escape(level)}\b", text) is not None
                continue
            if text.startswith("endmodule"):
                break
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*);", text)
            if not match:
                continue
            direction = match.group(1)
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2) is None:
                    ports[name] = direction
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports of module {level}")
    return ports


def read_spef(path):
    design = None
    ports = {}
    section = None
    name_map = {}
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("*DESIGN "):
                design = text.split(None, 1)[1].strip('"')
            elif text.startswith("*NAME_MAP"):
                section = "map"
            elif text.startswith("*PORTS"):
                section = "ports"
            elif text.startswith("*D_NET") or text.startswith("*R_NET"):
                break
            elif section == "map" and text.startswith("*"):
                key, value = text.split(None, 1)
                name_map[key] = value
            elif section == "ports" and text:
                words = text.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    section = None
                    continue
                name = name_map.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    if design is None or not ports:
        raise ValueError(f"{path}: no design name or ports")
    return design, ports


# Liberty: a tree of groups, each (kind, name, attributes, children)
def parse_liberty(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[word] = value
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(word, arguments)
            else:
                raise ValueError(f"{path}: cannot read the Liberty near '{word} {tokens[position]}'")
        raise ValueError(f"{path}: a group is not closed")

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 4 >= len(tokens):
        raise ValueError(f"{path}: no library group")
    position += 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", "")


def table_mean(group):
    values = group[2].get("values")
    if not values:
        return None
    numbers = [float(number) for row in values for number in row.split(",") if number.strip()]
    return statistics.fmean(numbers) if numbers else None


def read_liberty(path, level):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == level]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {level}")
    point = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    pins = {}
    clocks = set()
    arcs = {}

    def take_pin(pin, inherited):
        name = pin[1]
        pins[name] = pin[2].get("direction", inherited)
        if pin[2].get("clock") == "true":
            clocks.add(name)
        for timing in (child for child in pin[3] if child[0] == "timing"):
            key = (name, timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
            means = [table_mean(table) for table in timing[3]
                     if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            arcs[key] = max((mean for mean in means if mean is not None), default=None)

    for child in cells[0][3]:
        if child[0] == "pin":
            take_pin(child, None)
        elif child[0] == "bus":
            for pin in (grandchild for grandchild in child[3] if grandchild[0] == "pin"):
                take_pin(pin, child[2].get("direction"))
    return point, pins, clocks, arcs


def compare_pins(misses, what, pins, reference, reference_name):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    turned = sorted(name for name in set(pins) & set(reference) if pins[name] != reference[name])
    for label, names in (("lacks", missing), ("has extra", extra), ("turns the direction of", turned)):
        if names:
            shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            misses.append(f"{what} {label} {len(names)} pins of {reference_name}: {shown}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--tolerance", type=float, default=0.001, help="size tolerance in um")
    options = parser.parse_args()

    misses = []
    libs = dict(argument.split("=", 1) for argument in options.lib)
    spefs = dict(argument.split("=", 1) for argument in options.spef)
    for kind, given in (("timing view", libs), ("SPEF", spefs)):
        for corner in CORNERS:
            if corner not in given:
                misses.append(f"no {kind} at {corner}")
    try:
        die, layout_pins, layout_clocks = read_def(options.layout)
        print(f"{options.level}: layout {die[0]:.3f} x {die[1]:.3f} um, {len(layout_pins)} signal pins, "
              f"clock pins {' '.join(sorted(layout_clocks))}")

        # abstract
        size, lef_pins = read_lef(options.lef, options.level)
        if abs(size[0] - die[0]) > options.tolerance or abs(size[1] - die[1]) > options.tolerance:
            misses.append(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, layout {die[0]:.3f} x {die[1]:.3f} um")
        compare_pins(misses, "LEF", lef_pins, layout_pins, "the layout")
        print(f"LEF: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} signal pins")

        netlist_pins = read_netlist_ports(options.netlist, options.level)
        compare_pins(misses, "netlist", netlist_pins, layout_pins, "the layout")
        print(f"netlist: {len(netlist_pins)} ports")

        for corner, path in sorted(spefs.items()):
            design, spef_pins = read_spef(path)
            if design != options.level:
                misses.append(f"SPEF {corner} is of design {design}")
            compare_pins(misses, f"SPEF {corner}", spef_pins, layout_pins, "the layout")
            print(f"SPEF {corner}: {len(spef_pins)} ports")

        # timing views, each against the layout, then against each other
        views = {}
        for corner, path in libs.items():
            if corner not in CORNERS:
                misses.append(f"timing view {path} names no corner of {', '.join(CORNERS)}")
                continue
            point, pins, clocks, arcs = read_liberty(path, options.level)
            views[corner] = arcs
            voltage, temperature = CORNERS[corner]
            if abs(point[0] - voltage) > 1e-3 or abs(point[1] - temperature) > 1e-3:
                misses.append(f"timing view {corner} is at {point[0]} V and {point[1]} C, "
                              f"not {voltage} V and {temperature} C")
            compare_pins(misses, f"timing view {corner}", pins, layout_pins, "the layout")
            if clocks != layout_clocks:
                misses.append(f"timing view {corner} has clock pins {' '.join(sorted(clocks)) or 'none'}, "
                              f"the layout's clock nets reach {' '.join(sorted(layout_clocks))}")
            related = {related for _, related, _ in arcs}
            for clock in sorted(layout_clocks - related):
                if pins.get(clock) == "input":
                    misses.append(f"timing view {corner}: no arc from clock pin {clock}")
            for pin, related_pin, kind in sorted(arcs):
                if (kind in CHECK_TYPES or kind in ("rising_edge", "falling_edge")) and related_pin not in clocks:
                    misses.append(f"timing view {corner}: {kind} arc of {pin} from {related_pin}, which is no clock pin")
            checks = sum(1 for _, _, kind in arcs if kind in CHECK_TYPES)
            delays = sum(1 for _, _, kind in arcs if kind in DELAY_TYPES)
            print(f"timing view {corner}: {len(pins)} pins, {len(clocks)} clock pins, "
                  f"{checks} check arcs, {delays} delay arcs")

        if len(views) == len(CORNERS):
            reference = set(views["SS"])
            for corner in ("TT", "FF"):
                for label, keys in (("lacks", reference - set(views[corner])), ("has extra", set(views[corner]) - reference)):
                    if keys:
                        shown = ", ".join(f"{pin} from {related} ({kind})" for pin, related, kind in sorted(keys)[:4])
                        misses.append(f"timing view {corner} {label} {len(keys)} arcs of SS: {shown}")
            # Each delay arc is slowest at SS and fastest at FF, which a view
            # written with another corner's libraries loaded would break.
            slower = []
            for key in sorted(reference & set(views["TT"]) & set(views["FF"])):
                if key[2] not in DELAY_TYPES:
                    continue
                values = [views[corner][key] for corner in ("SS", "TT", "FF")]
                if None in values:
                    continue
                if not values[0] > values[1] > values[2]:
                    slower.append(f"{key[0]} from {key[1]} ({values[0]:.1f}, {values[1]:.1f}, {values[2]:.1f} ps)")
            if slower:
                misses.append(f"{len(slower)} delay arcs not slowest at SS and fastest at FF: {', '.join(slower[:4])}")
            print(f"arcs alike at the three corners: {len(reference)}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check views: {error}", file=sys.stderr)
        return 1

    for miss in misses:
        print(f"MISS {miss}")
    print(f"views of {options.level}: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
