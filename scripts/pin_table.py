#!/usr/bin/env python3
"""Pin table of a DEF's PINS section, edge by edge, as reStructuredText.

Usage: pin_table.py --run RUN [--out FILE] DEF
"""

import argparse
import hashlib
import re
import sys
import textwrap

EDGES = (
    ("S", "South edge", "west to east", "x"),
    ("N", "North edge", "west to east", "x"),
    ("W", "West edge", "south to north", "y"),
    ("E", "East edge", "south to north", "y"),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class InputError(Exception):
    pass


# DEF header and PINS section
def read_def(path):
    units = die = bus_chars = None
    declared, text, inside, words = None, [], False, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if inside:
                if words[:2] == ["END", "PINS"]:
                    break
                text.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["BUSBITCHARS"]:
                bus_chars = words[1].strip('"')
            elif words[:1] == ["DIEAREA"]:
                die = read_die(line)
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                inside = True
    if units is None or die is None:
        raise InputError("no UNITS or DIEAREA before the PINS section")
    if declared is None:
        raise InputError("no PINS section")
    if not inside or words[:2] != ["END", "PINS"]:
        raise InputError("the PINS section has no END PINS")
    pins = read_pins(TOKEN.findall("".join(text)))
    if len(pins) != declared:
        raise InputError(f"PINS declares {declared} pins, {len(pins)} read")
    return units, die, bus_chars or "[]", pins


def read_die(line):
    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
    xs, ys = numbers[0::2], numbers[1::2]
    if len(numbers) not in (4, 8):
        raise InputError(f"DIEAREA is not a rectangle: {line.strip()}")
    if len(numbers) == 8 and (len(set(xs)) != 2 or len(set(ys)) != 2):
        raise InputError(f"DIEAREA is not a rectangle: {line.strip()}")
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(tokens):
    pins, position = [], 0
    while position < len(tokens):
        if tokens[position] != "-":
            raise InputError(f"unread token {tokens[position]!r} in PINS")
        if ";" not in tokens[position:]:
            raise InputError(f"pin {' '.join(tokens[position + 1:position + 2])} has no closing ;")
        end = tokens.index(";", position)
        pins.append(read_pin(tokens[position + 1:end]))
        position = end + 1
    return pins


def read_pin(tokens):
    pin = {"name": tokens[0], "direction": None, "supply": False, "ports": []}
    port = None
    position = 1
    while position < len(tokens):
        word = tokens[position]
        if word != "+":
            raise InputError(f"pin {pin['name']}: unread token {word!r}")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pin["supply"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["supply"] |= tokens[position] in ("POWER", "GROUND")
            position += 1
        elif keyword == "PORT":
            port = {"layer": None, "box": None, "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"layer": None, "box": None, "place": None}
                pin["ports"].append(port)
            if port["layer"] is None:
                port["layer"] = tokens[position]
            position += 1
            if tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            first = read_point(tokens, position, pin["name"])
            second = read_point(tokens, position + 4, pin["name"])
            position += 8
            if port["box"] is None:
                port["box"] = (*first, *second)
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"layer": None, "box": None, "place": None}
                pin["ports"].append(port)
            x, y = read_point(tokens, position, pin["name"])
            port["place"] = (x, y, tokens[position + 4])
            position += 5
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"pin {pin['name']}: {keyword} shapes are not read")
        else:
            raise InputError(f"pin {pin['name']}: unread keyword {keyword}")
    return pin


def read_point(tokens, position, name):
    words = tokens[position:position + 4]
    if len(words) != 4 or words[0] != "(" or words[3] != ")":
        raise InputError(f"pin {name}: a point expected at {' '.join(words)}")
    try:
        return int(words[1]), int(words[2])
    except ValueError:
        raise InputError(f"pin {name}: a point expected at {' '.join(words)}") from None


# pin centre and edge
def oriented(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    return turns[orientation]


def locate(pin, die):
    if len(pin["ports"]) != 1:
        raise InputError(f"pin {pin['name']}: {len(pin['ports'])} ports, one expected")
    port = pin["ports"][0]
    if port["place"] is None or port["box"] is None:
        raise InputError(f"pin {pin['name']} is not placed")
    x, y, orientation = port["place"]
    if orientation not in ("N", "S", "W", "E", "FN", "FS", "FW", "FE"):
        raise InputError(f"pin {pin['name']}: orientation {orientation}")
    corners = [oriented(port["box"][0], port["box"][1], orientation),
               oriented(port["box"][2], port["box"][3], orientation)]
    centre_x = x + (corners[0][0] + corners[1][0]) / 2
    centre_y = y + (corners[0][1] + corners[1][1]) / 2
    reach = max(abs(corners[0][0] - corners[1][0]), abs(corners[0][1] - corners[1][1]))
    distances = {
        "S": abs(centre_y - die[1]), "N": abs(centre_y - die[3]),
        "W": abs(centre_x - die[0]), "E": abs(centre_x - die[2]),
    }
    edge = min(distances, key=distances.get)
    if distances[edge] > reach:
        raise InputError(f"pin {pin['name']} at ({centre_x:g}, {centre_y:g}) in DEF units is on no edge of the die")
    along = centre_x if edge in "SN" else centre_y
    return edge, along, port["layer"]


# runs of bus bits
def split_bus(name, bus_chars):
    opening, closing = re.escape(bus_chars[0]), re.escape(bus_chars[1])
    match = re.fullmatch(rf"(.*[^\\]){opening}(\d+){closing}", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2))


def group(entries, bus_chars):
    runs = []
    for entry in entries:
        base, index = split_bus(entry["name"], bus_chars)
        last = runs[-1] if runs else None
        if last and index is not None and last["base"] == base and last["index"] is not None \
                and last["direction"] == entry["direction"] and last["layer"] == entry["layer"]:
            step = index - last["indices"][-1]
            if abs(step) == 1 and (len(last["indices"]) == 1 or step == last["step"]):
                last["indices"].append(index)
                last["places"].append(entry["along"])
                last["step"] = step
                continue
        runs.append({"base": base, "index": index, "indices": [index], "places": [entry["along"]],
                     "step": 0, "name": entry["name"], "direction": entry["direction"],
                     "layer": entry["layer"]})
    return runs


# table text
def microns(value, units, decimals):
    return f"{value / units:.{decimals}f}"


def run_row(run, units, decimals, bus_chars):
    if len(run["indices"]) == 1:
        return [run["name"], run["direction"], run["layer"], microns(run["places"][0], units, decimals), ""]
    high, low = max(run["indices"]), min(run["indices"])
    name = f"{run['base']}{bus_chars[0]}{high}:{low}{bus_chars[1]}"
    places = run["places"] if run["step"] > 0 else run["places"][::-1]
    where = f"{microns(places[0], units, decimals)} to {microns(places[-1], units, decimals)}"
    gaps = sorted({round(abs(after - before)) for before, after in zip(run["places"], run["places"][1:])})
    pitch = microns(gaps[0], units, decimals)
    if gaps[-1] != gaps[0]:
        pitch += f" to {microns(gaps[-1], units, decimals)}"
    return [name, run["direction"], run["layer"], where, pitch]


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule, *[line(row) for row in rows], rule, ""]


def write_table(path, run_name, units, die, bus_chars, pins, digest):
    decimals = len(str(units)) - 1 if str(units).strip("0") == "1" else len(str(units))
    supplies = sorted(pin["name"] for pin in pins if pin["supply"])
    edges = {edge: [] for edge, *_ in EDGES}
    for pin in pins:
        if pin["supply"]:
            continue
        if pin["direction"] not in DIRECTIONS:
            raise InputError(f"pin {pin['name']}: no direction")
        edge, along, layer = locate(pin, die)
        edges[edge].append({"name": pin["name"], "along": along, "layer": layer,
                            "direction": DIRECTIONS[pin["direction"]]})
    width = microns(die[2] - die[0], units, decimals)
    height = microns(die[3] - die[1], units, decimals)
    notes = (f"The DEF is ``{path}`` (sha256 {digest[:12]}), on a die of {width} x {height} um. "
             "Pins run west to east on the south and north edges and south to north on the west "
             "and east edges. A bus gives the place of its lowest bit first, each place being the "
             "centre of the pin's shape.")
    if supplies:
        notes += f" The supply pins ({', '.join(supplies)}) are not listed."
    lines = [f"scripts/pin_table.py wrote this table from the final DEF of run {run_name}.", "",
             textwrap.fill(notes, 76), ""]
    for edge, title, order, axis in EDGES:
        entries = sorted(edges[edge], key=lambda entry: entry["along"])
        if not entries:
            continue
        for before, after in zip(entries, entries[1:]):
            if before["along"] == after["along"]:
                raise InputError(f"pins {before['name']} and {after['name']} share one place")
        rows = [run_row(run, units, decimals, bus_chars) for run in group(entries, bus_chars)]
        header = ["Pins", "Direction", "Layer", f"{axis} (um)", "Pitch (um)"]
        count = f"{len(entries)} pin" + ("s" if len(entries) > 1 else "")
        lines += table(f"{title}, {order}, {count}", header, rows)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the table")
    parser.add_argument("--out", help="output file; default standard output")
    parser.add_argument("def_path", metavar="DEF")
    arguments = parser.parse_args()

    try:
        units, die, bus_chars, pins = read_def(arguments.def_path)
        digest = hashlib.sha256()
        with open(arguments.def_path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        text = write_table(arguments.def_path, arguments.run, units, die, bus_chars, pins, digest.hexdigest())
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"pin_table: {arguments.def_path}: {error}", file=sys.stderr)
        return 1

    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
