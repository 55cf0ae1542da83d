#!/usr/bin/env python3
"""Hold a level's floorplan and placement to the floorplan targets of the specification."""

import re
import sys

# targets
TARGETS = {
    "lsc_port": {"utilization": 68.0, "tolerance": 1.0, "max_layer": "M6", "power_layers": {"M1", "M2", "M5", "M6"}, "chains": 5},
    "lsc_top": {"utilization": 62.0, "tolerance": 2.0, "max_layer": "M7", "power_layers": {"M8", "M9"}, "chains": 14},
}
SLVT_LIMIT_PCT = 25.0
MAX_CHANNEL_UM = 12.0
ASPECT_RATIO = (2.09, 2.31)
PARTITION_ROW_GAP_UM = 5.13
MACRO_KEEPOUT_UM = 1.0
CAPTURE_FLOPS = 40
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def fail(message):
    failures.append(message)


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


# LEF: sizes, classes and pin boxes of macros
def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = rects
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "subclass": kind.group(2) if kind and kind.group(2) else "",
                "pins": pins,
            }
    return macros


# DEF: die, rows, components, pins, regions, groups, supply layers
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "components": {}, "pins": {}, "regions": {}, "groups": {}}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise ValueError("unparsed component: %s" % item[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            raise ValueError("unparsed pin: %s" % item[:80])
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"USE\s+(\w+)", item)
        design["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for item in statements(section(text, "REGIONS")):
        match = re.match(r"-\s+(\S+)\s+(.*)", item, re.S)
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        design["regions"][match.group(1)] = [[float(v) / units for v in box] for box in boxes]

    for item in statements(section(text, "GROUPS")):
        words = item.split()
        region = re.search(r"\+\s+REGION\s+(\S+)", item)
        members = [w.replace("\\", "") for w in words[2:] if not w.startswith("+")]
        if region:
            members = [w for w in members if w not in ("REGION", region.group(1))]
        design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}

    design["nets"] = {}
    for item in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise ValueError("unparsed net: %s" % item[:80])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][match.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section(text, "SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section(text, "NETS")))
    return design


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pin_order(path, pins):
    order = {}
    edge = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            header = re.match(r"^#([SNWE])$", line)
            if header:
                edge = header.group(1)
                order[edge] = []
                continue
            if not line or line.startswith("#"):
                continue
            if line in pins:
                order[edge].append(line)
                continue
            bits = sorted((int(m.group(1)), name) for name in pins for m in [re.match(re.escape(line) + r"\[(\d+)\]$", name)] if m)
            if not bits:
                fail("pin order names %s, which the layout lacks" % line)
            order[edge].extend(name for _, name in bits)
    return order


def core_box(design):
    rows = design["rows"]
    if not rows:
        fail("no rows in the floorplan")
        return design["die"]
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0.27
    return [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]


def outline(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_utilization(level, design, macros):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            fail("no LEF for %s (%s)" % (component["master"], name))
            continue
        if master["class"] == "CORE" or level == "lsc_top":
            cell_area += master["width"] * master["height"]
    utilization = 100.0 * cell_area / core_area
    target = TARGETS[level]
    print("utilization at placement start: %.1f%% (target %.0f%%)" % (utilization, target["utilization"]))
    if abs(utilization - target["utilization"]) > target["tolerance"]:
        fail("utilization %.1f%% is off the target %.0f%% by more than %.1f points" % (utilization, target["utilization"], target["tolerance"]))


def check_pins(level, design, settings, macros):
    die = design["die"]
    pins = design["pins"]
    order = read_pin_order(settings["PIN_ORDER"].replace("$(LEVEL_DIR)", settings["LEVEL_DIR"]), pins)
    listed = set()
    for edge, names in order.items():
        positions = []
        for name in names:
            listed.add(name)
            pin = pins.get(name)
            if pin is None or pin["x"] is None:
                fail("pin %s is not placed" % name)
                continue
            at = {"S": abs(pin["y"] - die[1]), "N": abs(pin["y"] - die[3]), "W": abs(pin["x"] - die[0]), "E": abs(pin["x"] - die[2])}[edge]
            if at > 0.5:
                fail("pin %s is not on the %s edge" % (name, edge))
            if LAYERS.index(pin["layer"]) > LAYERS.index(TARGETS[level]["max_layer"]):
                fail("pin %s is on %s, above the routing layers" % (name, pin["layer"]))
            positions.append(pin["x"] if edge in "SN" else pin["y"])
        if positions != sorted(positions):
            fail("pins of the %s edge are out of the pin order" % edge)
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and name not in listed:
            fail("pin %s is in no pin order" % name)
    print("pins: %d checked against the pin order" % len(listed))


def check_fence(design, macros):
    region = design["regions"].get("capture")
    group = design["groups"].get("capture")
    if not region or not group:
        fail("no capture fence")
        return
    # Buffers that repair puts on the capture nets may join the flops.
    members = group["members"]
    flops = [m for m in members if m.startswith("u_trace_rx/capture")]
    if len(flops) != CAPTURE_FLOPS:
        fail("capture fence holds %d capture flops, not %d" % (len(flops), CAPTURE_FLOPS))
    box = region[0]
    lanes = [p["x"] for n, p in design["pins"].items() if re.match(r"rx_(data\[\d+\]|clk)$", n)]
    if lanes and (min(lanes) < box[0] or max(lanes) > box[2]):
        fail("capture fence does not span the lane pins")
    if box[1] - design["die"][1] > 2.0:
        fail("capture fence is %.1f um from the south edge" % (box[1] - design["die"][1]))
    for name in members:
        component = design["components"].get(name)
        if component is None or not component["placed"]:
            fail("capture flop %s is not placed" % name)
            continue
        cell = outline(component, macros)
        if cell[0] < box[0] - 1e-3 or cell[2] > box[2] + 1e-3 or cell[1] < box[1] - 1e-3 or cell[3] > box[3] + 1e-3:
            fail("capture flop %s lies outside its fence" % name)
    print("capture fence: %d flops and %d other cells in %.1f x %.1f um" % (len(flops), len(members) - len(flops), box[2] - box[0], box[3] - box[1]))


def check_outline(design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if height <= 0:
        fail("die has no height")
        return
    ratio = width / height
    print("die %.3f x %.3f um, aspect ratio %.3f:1" % (width, height, ratio))
    if not ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1]:
        fail("aspect ratio %.3f:1 is outside %.2f to %.2f" % (ratio, ASPECT_RATIO[0], ASPECT_RATIO[1]))


def check_macros(design, macros):
    die = design["die"]
    blocks = {n: c for n, c in design["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    partitions = sorted((c["x"], n) for n, c in blocks.items() if c["master"] == "lsc_port")
    if len(partitions) != 8:
        fail("%d partitions placed, not 8" % len(partitions))

    # partition row
    for x, name in partitions:
        component = blocks[name]
        if component["orient"] != "N":
            fail("partition %s is %s, not R0" % (name, ORIENTS.get(component["orient"])))
        if abs(component["y"] - die[1] - PARTITION_ROW_GAP_UM) > 0.5:
            fail("partition %s stands %.2f um from the south edge" % (name, component["y"] - die[1]))
    # The host column, one partition wide, stands between ports 3 and 4
    # with a channel on each side.
    for index, ((x_left, left), (x_right, right)) in enumerate(zip(partitions, partitions[1:])):
        left_box = outline(blocks[left], macros)
        gap = x_right - left_box[2]
        if index == 3:
            gap = (gap - (left_box[2] - left_box[0])) / 2
        if gap > MAX_CHANNEL_UM or gap < 0:
            fail("channel of %.2f um beside %s and %s" % (gap, left, right))

    # SRAMs face their channel
    srams = {n: c for n, c in blocks.items() if c["master"].startswith("fakeram")}
    outlines = {n: outline(c, macros) for n, c in blocks.items()}
    for name, component in srams.items():
        if component["orient"] not in ("N", "FN"):
            fail("SRAM %s is %s; its pins must stay on a vertical edge" % (name, ORIENTS.get(component["orient"])))
            continue
        box = outlines[name]
        facing = box[0] if component["orient"] == "N" else box[2]
        for other, other_box in outlines.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if component["orient"] == "N" and facing - 4.0 < other_box[2] <= facing:
                fail("SRAM %s faces %s across less than 4 um" % (name, other))
            if component["orient"] == "FN" and facing <= other_box[0] < facing + 4.0:
                fail("SRAM %s faces %s across less than 4 um" % (name, other))
    print("macros: %d partitions, %d SRAMs" % (len(partitions), len(srams)))
    return outlines


def check_keepouts(design, macros, outlines):
    core = core_box(design)
    crowded = 0
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] != "CORE" or not component["placed"]:
            continue
        cell = outline(component, macros)
        if cell[0] < core[0] - 1e-3 or cell[2] > core[2] + 1e-3 or cell[1] < core[1] - 1e-3 or cell[3] > core[3] + 1e-3:
            fail("cell %s lies outside the core" % name)
        for box in outlines.values():
            if cell[0] < box[2] + MACRO_KEEPOUT_UM and cell[2] > box[0] - MACRO_KEEPOUT_UM and cell[1] < box[3] and cell[3] > box[1]:
                if not component["master"].startswith("TAPCELL"):
                    crowded += 1
    if crowded:
        fail("%d cells inside the %.1f um keep-out beside a macro" % (crowded, MACRO_KEEPOUT_UM))
    print("keep-outs: checked")


def check_chains(level, design, macros):
    count = TARGETS[level]["chains"]
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    if count == 0:
        print("chains: not stitched at this level yet (%d scan flops)" % len(scan_flops))
        return
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    # A chain may pass through partitions, from their scan_in to scan_out.
    partitions = {n for n, c in design["components"].items() if c["master"] == "lsc_port"}
    linked = set()
    for chain in range(count):
        end = ("PIN", "scan_out[%d]" % chain)
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        blocks = 0
        while net is not None and end not in design["nets"][net]:
            net_next = None
            # Repair puts buffers on long links, so look through up to 100.
            frontier = [net]
            for _ in range(100):
                if any(end in design["nets"][n] for n in frontier):
                    net_next = next(n for n in frontier if end in design["nets"][n])
                    break
                sinks = [(inst, pin) for n in frontier for inst, pin in design["nets"][n]
                         if (pin == "SI" and inst not in linked) or (inst in partitions and pin.startswith("scan_in["))]
                if len(sinks) == 1:
                    inst, pin = sinks[0]
                    if inst in partitions:
                        blocks += 1
                        net_next = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                    else:
                        linked.add(inst)
                        length += 1
                        net_next = net_of.get((inst, "QN"))
                    break
                if sinks:
                    break
                frontier = [net_of[(inst, "Y")] for n in frontier for inst, pin in design["nets"][n]
                            if pin == "A" and design["components"].get(inst, {}).get("master", "").startswith(("BUF", "INV"))
                            and (inst, "Y") in net_of]
            net = net_next
        if net is None:
            fail("scan chain %d breaks after %d flops" % (chain, length))
        else:
            print("chain %d: %d flops%s" % (chain, length, ", %d partitions" % blocks if blocks else ""))
    if linked != scan_flops:
        fail("%d scan flops are in no chain" % len(scan_flops - linked))


def check_layers(level, design, settings):
    target = TARGETS[level]
    if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
        fail("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), target["max_layer"]))
    top = LAYERS.index(target["max_layer"])
    for layer in design["signal_layers"]:
        if LAYERS.index(layer) > top:
            fail("signal wires on %s" % layer)
    missing = target["power_layers"] - design["supply_layers"]
    if missing:
        fail("supply grid lacks %s" % " ".join(sorted(missing)))
    if level == "lsc_port" and any(LAYERS.index(layer) > top for layer in design["supply_layers"]):
        fail("partition supply above %s" % target["max_layer"])
    print("layers: signals up to %s, supply on %s" % (target["max_layer"], " ".join(sorted(design["supply_layers"]))))


# Utilization as the specification defines it, and the SLVT share of the
# logic cells, on a placed or routed layout. Filler and decap cells are left
# out of both, taps only out of the share.
def measure_layout(level, design, macros):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used_area = 0.0
    cells = 0
    slvt = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            fail("no LEF for %s (%s)" % (component["master"], name))
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            if level == "lsc_top":
                used_area += area
            continue
        if master["class"] != "CORE" or master["subclass"] == "SPACER":
            continue
        used_area += area
        if master["subclass"] == "WELLTAP":
            continue
        cells += 1
        if component["master"].endswith("_SL"):
            slvt += 1
    if not cells:
        fail("no logic cells in the layout")
        return 100.0 * used_area / core_area, 0.0, 0
    return 100.0 * used_area / core_area, 100.0 * slvt / cells, cells


def utilization_main(argv):
    layouts = [a for a in argv if "=" in a]
    lefs = [a for a in argv if "=" not in a]
    if not layouts or not lefs:
        print("usage: check_floorplan.py --utilization LEVEL/STAGE=DEF ... LEF...")
        return 2
    macros = read_lefs(lefs)
    print("%-16s %-8s %8s %12s %10s" % ("level", "stage", "cells", "utilization", "SLVT"))
    for layout in layouts:
        name, path = layout.split("=", 1)
        level, _, stage = name.partition("/")
        if level not in TARGETS:
            fail("%s names no level" % name)
            continue
        try:
            design = read_def(path)
        except (OSError, ValueError, AttributeError) as error:
            fail("%s cannot be measured: %s" % (name, error))
            continue
        utilization, slvt_share, cells = measure_layout(level, design, macros)
        print("%-16s %-8s %8d %11.1f%% %9.1f%%" % (level, stage, cells, utilization, slvt_share))
        if slvt_share > SLVT_LIMIT_PCT:
            fail("%s SLVT share %.1f%% is over %.0f%%" % (name, slvt_share, SLVT_LIMIT_PCT))
    for message in failures:
        print("FAIL: %s" % message)
    print("utilization: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main(argv):
    if argv[1:2] == ["--utilization"]:
        return utilization_main(argv[2:])
    if len(argv) < 6 or argv[1] not in TARGETS:
        print("usage: check_floorplan.py LEVEL FLOORPLAN_DEF PLACED_DEF CONFIG_MK LEF...")
        return 2
    level, floorplan_def, placed_def, config = argv[1:5]
    macros = read_lefs(argv[5:])
    settings = read_config(config)
    settings["LEVEL_DIR"] = re.sub(r"/config\.mk$", "", config)

    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    check_utilization(level, floorplan, macros)
    check_pins(level, placed, settings, macros)
    check_layers(level, placed, settings)
    check_chains(level, placed, macros)
    if level == "lsc_port":
        check_fence(placed, macros)
        check_keepouts(placed, macros, {})
    else:
        check_outline(floorplan)
        outlines = check_macros(placed, macros)
        check_keepouts(placed, macros, outlines)

    for message in failures:
        print("FAIL: %s" % message)
    print("%s floorplan: %s" % (level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print("FAIL: check could not run: %s" % error)
        sys.exit(1)
