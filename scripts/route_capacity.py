#!/usr/bin/env python3
"""Global-route demand against track capacity in the top's distribution strip and channels.

Usage: route_capacity.py GUIDE DEF TECH_LEF PARTITION_LEF SRAM_LEF...
"""

import re
import sys
from collections import Counter

# The strip's horizontal layers and the channels' vertical layers may fill at
# most 70% of their tracks, the usable share of the strip's track budget (560
# of 801 tracks at the plan's 22 um). The rest is left to detailed routing's
# detours and pin access.
LIMIT_PCT = 70.0
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class InputError(Exception):
    pass


# LEF: routing layers and macro sizes
def read_lef(path):
    layers, macros = {}, {}
    layer = macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = layers.setdefault(words[1], {})
            elif len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif words[:1] == ["END"] and layer is not None:
                layer = None
            elif layer is not None and words[:1] == ["DIRECTION"]:
                layer["direction"] = words[1]
            elif layer is not None and words[:1] == ["PITCH"] and words[-1] == ";":
                layer["pitch"] = [float(word) for word in words[1:-1]]
            elif macro and words[:1] == ["SIZE"]:
                macros[macro] = (float(words[1]), float(words[3]))
    return layers, macros


# DEF: placements of the partitions and SRAMs
def read_def(path, masters):
    units, placed, inside = None, [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"] and units:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) > 2 and words[0] == "-" and words[2] in masters:
                match = PLACEMENT.match(line.strip())
                if not match:
                    raise InputError(f"{path}: unparsed placement: {line.strip()}")
                name, master, x, y, orient = match.groups()
                width, height = (round(size * units) for size in masters[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                placed.append((name, master, int(x), int(y), width, height))
    if not inside:
        raise InputError(f"{path}: no COMPONENTS section after the UNITS line")
    return units, placed


# Floorplan: the partition row, its channels and the strip above it
def floorplan(placed, partition_master):
    partitions = sorted((x, x + w, y, y + h, name) for name, master, x, y, w, h in placed if master == partition_master)
    srams = [y for name, master, x, y, w, h in placed if master != partition_master]
    if len(partitions) < 2 or not srams:
        raise InputError(f"{len(partitions)} partitions and {len(srams)} SRAMs placed, at least 2 and 1 needed")
    row_bottom, row_top = min(p[2] for p in partitions), max(p[3] for p in partitions)
    strip = (row_top, min(srams))
    if strip[1] <= strip[0]:
        raise InputError(f"the SRAMs' bottom {strip[1]} is not above the partition row's top {strip[0]}")

    # The host column is the one gap that is wider than two channels.
    channel = min(right[0] - left[1] for left, right in zip(partitions, partitions[1:]))
    columns = [partitions[0]]
    for partition in partitions[1:]:
        gap = partition[0] - columns[-1][1]
        if gap > 2 * channel:
            columns.append((columns[-1][1] + channel, partition[0] - channel, 0, 0, "host"))
        columns.append(partition)
    hosts = [column for column in columns if column[4] == "host"]
    if len(hosts) != 1:
        raise InputError(f"{len(hosts)} host columns in the partition row, one expected")
    host_centre = (hosts[0][0] + hosts[0][1]) / 2

    # A port's column takes the channel on its host side, so each boundary
    # lies on the channel's edge away from the host column.
    channels = []
    for left, right in zip(columns, columns[1:]):
        low, high = left[1], right[0]
        boundary = high if low + high < 2 * host_centre else low
        channels.append((f"{left[4]}|{right[4]}", low, high, boundary))
    return strip, (row_bottom + row_top) // 2, channels


# Guides are whole gcells, so every cut and range edge is moved to the
# nearest gcell edge. A cut inside a gcell would count each net that merely
# ends in that gcell.
def gcell_grid(path, sample=20000):
    boxes = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
                boxes.append(tuple(map(int, words[:4])))
                if len(boxes) == sample:
                    break
    if not boxes:
        raise InputError(f"{path}: no guide boxes")

    def most_common(values):
        return Counter(values).most_common(1)[0][0]

    width, height = most_common(box[2] - box[0] for box in boxes), most_common(box[3] - box[1] for box in boxes)
    x_origin, y_origin = most_common(box[0] % width for box in boxes), most_common(box[1] % height for box in boxes)
    return (lambda x: x_origin + round((x - x_origin) / width) * width,
            lambda y: y_origin + round((y - y_origin) / height) * height, width, height)


# Guides: nets crossing each strip cut and channel cut, by layer
def read_guide(path, layers, strip, channel_y, channels):
    demand, nets, keys = Counter(), 0, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if keys is None and len(words) == 1 and words[0] not in ("(", ")"):
                keys, opened = set(), False
            elif keys is not None and words == ["("] and not opened:
                opened = True
            elif keys is not None and words == [")"] and opened:
                demand.update(keys)
                nets, keys = nets + 1, None
            elif keys is not None and opened and len(words) == 5:
                try:
                    left, bottom, right, top = map(int, words[:4])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                layer = words[4]
                if layer not in layers:
                    raise InputError(f"{path}:{number}: layer {layer} is not in the technology LEF")
                if layer not in LAYERS:
                    continue
                if layers[layer]["direction"] == "HORIZONTAL" and bottom < strip[1] and top > strip[0]:
                    keys.update(("strip", name, layer) for name, low, high, x in channels if left < x < right)
                elif layers[layer]["direction"] == "VERTICAL" and bottom < channel_y < top:
                    keys.update(("channel", name, layer) for name, low, high, x in channels if left < high and right > low)
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if keys is not None or nets == 0:
        raise InputError(f"{path}: ends inside a net or holds none")
    return demand, nets


def main(arguments):
    if len(arguments) < 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    guide, def_path, tech_lef, partition_lef, *sram_lefs = arguments
    try:
        layers, partition_masters = read_lef(tech_lef)[0], read_lef(partition_lef)[1]
        masters = dict(partition_masters)
        for path in sram_lefs:
            masters.update(read_lef(path)[1])
        if len(partition_masters) != 1:
            raise InputError(f"{partition_lef}: {len(partition_masters)} macros, one partition expected")
        missing = [layer for layer in LAYERS if not {"direction", "pitch"} <= set(layers.get(layer, {}))]
        if missing:
            raise InputError(f"{tech_lef}: no direction or pitch for {' '.join(missing)}")
        units, placed = read_def(def_path, masters)
        strip, channel_y, channels = floorplan(placed, next(iter(partition_masters)))
        snap_x, snap_y, gcell_width, gcell_height = gcell_grid(guide)
        cuts = [(name, snap_x(low), snap_x(high), snap_x(x)) for name, low, high, x in channels]
        demand, nets = read_guide(guide, layers, tuple(map(snap_y, strip)), snap_y(channel_y), cuts)
    except (OSError, InputError, ValueError, IndexError, ZeroDivisionError) as error:
        print(f"route capacity: FAIL, {error}")
        return 1

    # A LEF pitch of two values gives the x pitch (vertical tracks) first.
    def tracks(layer, length):
        pitch = layers[layer]["pitch"][-1 if layers[layer]["direction"] == "HORIZONTAL" else 0]
        return length // round(pitch * units)

    def microns(value):
        return f"{value / units:.3f}"

    print(f"read {guide} ({nets} nets) and {def_path}")
    print(f"gcells {microns(gcell_width)} x {microns(gcell_height)} um, limit {LIMIT_PCT:.0f}% of each layer's tracks")
    areas = (
        ("strip", "HORIZONTAL", f"strip from y {microns(strip[0])} to {microns(strip[1])} um, cut at each column boundary",
         lambda low, high: strip[1] - strip[0], lambda low, high, x: f"x {microns(x)}"),
        ("channel", "VERTICAL", f"channels between columns, cut at y {microns(snap_y(channel_y))} um",
         lambda low, high: high - low, lambda low, high, x: f"x {microns(low)} to {microns(high)}"),
    )
    failures, worst = [], {}
    for area, direction, title, length, where in areas:
        print(f"\n{title}")
        print(f"{'boundary':<16} {'cut':<22} {'layer':<6} {'demand':>7} {'capacity':>9} {'usage':>7}")
        for (name, low, high, x), cut in zip(channels, cuts):
            for layer in (layer for layer in LAYERS if layers[layer]["direction"] == direction):
                capacity = tracks(layer, length(low, high))
                used = demand[(area, name, layer)]
                usage = 100.0 * used / capacity if capacity else float("inf")
                print(f"{name:<16} {where(*cut[1:]):<22} {layer:<6} {used:>7} {capacity:>9} {usage:>6.1f}%")
                if usage > LIMIT_PCT:
                    failures.append(f"FAIL {area} {name} {layer}: {used} nets on {capacity} tracks, {usage:.1f}%")
                if area not in worst or usage > worst[area][0]:
                    worst[area] = (usage, f"{name} {layer}, {used} nets on {capacity} tracks")

    print()
    for failure in failures:
        print(failure)
    for area, label in (("strip", "strip"), ("channel", "channels")):
        print(f"{label} worst: {worst[area][1]}, {worst[area][0]:.1f}% (limit {LIMIT_PCT:.0f}%)")
    print(f"route capacity: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
