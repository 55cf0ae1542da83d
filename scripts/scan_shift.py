#!/usr/bin/env python3
"""Scan shift check of the partition, or of the top with its partitions: chain
trace, bench set-up and verdict."""

import argparse
import json
import os
import re
import sys

MARGIN_CYCLES = 256
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bdhoBDHO][0-9a-fA-FxzXZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<space>\s+)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


# cell models of the kit
def read_models(model_dir):
    models = {}
    for group in MODEL_FILES:
        matches = [name for name in os.listdir(model_dir) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(matches) != 1:
            raise CheckError(f"{model_dir}: expected one {group} model file, found {len(matches)}")
        text = open(os.path.join(model_dir, matches[0])).read()
        for body in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, declarations = body.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", declarations, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in ports.split(",")]
            if any(port not in directions for port in order):
                raise CheckError(f"{matches[0]}: module {name} declares no direction for every port")
            models[name] = [(port, directions[port]) for port in order]
    return models


def model_name(master):
    match = KIT_CELL.match(master)
    if not match:
        return None
    return f"{match.group(1)}_ASAP7_75t_R"


# netlist
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("comment", "space"):
            yield kind, match.group(), match.start()
        position = match.end()


def net_reference(items, index):
    """A net reference from index: a name with an optional bit, or a constant."""
    kind, value, _ = items[index]
    if kind == "constant":
        return value, index + 1
    if kind not in ("name", "escaped"):
        raise CheckError(f"net expected at {value!r}")
    if index + 3 < len(items) and items[index + 1][1] == "[" and items[index + 3][1] == "]":
        return f"{value}[{items[index + 2][1]}]", index + 4
    return value, index + 1


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.module = None
        self.instances = {}
        self.loads = {}
        self.aliases = {}
        self.outputs = set()
        self.inputs = set()
        self.widths = {}
        statement = []
        for item in tokens(self.text):
            if item[1] == ";":
                self.statement(statement, item[2] + 1)
                statement = []
            else:
                statement.append(item)
        if not self.instances:
            raise CheckError(f"{path}: no cell instances")

    def statement(self, items, end):
        while items and items[0][1] == "endmodule":
            items = items[1:]
        if not items:
            return
        head = items[0][1]
        if head == "module":
            self.module = items[1][1]
            return
        if head in ("wire", "inout"):
            return
        if head in ("input", "output"):
            self.ports(head, items[1:])
            return
        if head == "assign":
            target, index = net_reference(items, 1)
            if items[index][1] != "=":
                raise CheckError(f"{self.path}: assign of {target} is not a plain connection")
            source, index = net_reference(items, index + 1)
            if index != len(items):
                raise CheckError(f"{self.path}: assign of {target} is not a plain connection")
            self.aliases.setdefault(source, []).append(target)
            return
        self.instance(items, end)

    def ports(self, direction, items):
        width = None
        if items[0][1] == "[":
            width = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        for kind, value, _ in items:
            if value == ",":
                continue
            self.widths[value] = 1 if width is None else abs(width[0] - width[1]) + 1
            if direction == "input":
                self.inputs.add(value)
            if direction != "output":
                continue
            if width is None:
                self.outputs.add(value)
            else:
                for bit in range(min(width), max(width) + 1):
                    self.outputs.add(f"{value}[{bit}]")

    def instance(self, items, end):
        if len(items) < 3 or items[2][1] != "(":
            raise CheckError(f"{self.path}: cannot read the statement at {items[0][1]!r}")
        master, name = items[0][1], items[1][1]
        pins = {}
        index = 3
        while index < len(items) and items[index][1] != ")":
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != "." or items[index + 2][1] != "(":
                raise CheckError(f"{self.path}: instance {name} connects by position")
            pin = items[index + 1][1]
            index += 3
            if items[index][1] == ")":
                index += 1
                continue
            if items[index][1] == "{":
                index = self.concatenation(items, index, name, pin, pins)
                continue
            pins[pin], index = net_reference(items, index)
            if items[index][1] != ")":
                raise CheckError(f"{self.path}: instance {name} pin {pin} has a net expression")
            index += 1
        self.instances[name] = {"master": master, "pins": pins, "start": items[0][2], "end": end}
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))

    def concatenation(self, items, index, name, pin, pins):
        """The bits of a bus pin of a block or macro, which come most
        significant first."""
        nets = []
        index += 1
        while items[index][1] != "}":
            if items[index][1] == ",":
                index += 1
                continue
            net, index = net_reference(items, index)
            nets.append(net)
        if items[index + 1][1] != ")":
            raise CheckError(f"{self.path}: instance {name} pin {pin} has a net expression")
        for bit, net in enumerate(reversed(nets)):
            pins[f"{pin}[{bit}]"] = net
        return index + 2


# chain trace
def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def link_targets(netlist, models, blocks, net, inverters, seen):
    """Scan inputs, chain inputs of blocks and ports reached from a net through
    buffers and inverters, each with the count of inverters on the way."""
    if net in seen:
        return []
    seen.add(net)
    found = []
    if net in netlist.outputs and net.startswith("scan_out["):
        found.append(("port", net, inverters))
    for alias in netlist.aliases.get(net, []):
        found += link_targets(netlist, models, blocks, alias, inverters, seen)
    for name, pin in netlist.loads.get(net, []):
        instance = netlist.instances[name]
        master = instance["master"]
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", name, inverters))
            continue
        if master in blocks:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                found.append(("block", (name, int(match.group(1))), inverters))
            continue
        if not (is_buffer(master) or is_inverter(master)):
            continue
        directions = dict(models.get(model_name(master), []))
        if directions.get(pin) != "input":
            continue
        for out_pin, direction in directions.items():
            out_net = instance["pins"].get(out_pin)
            if direction == "output" and out_net is not None:
                found += link_targets(netlist, models, blocks, out_net, inverters + is_inverter(master), seen)
    return found


def trace_chain(netlist, models, blocks, chain):
    """One chain from scan_in to scan_out. A block's chain counts with its own
    length and parity, and the top's flops alone are listed for the cases."""
    net = f"scan_in[{chain}]"
    if net not in netlist.loads and net not in netlist.aliases:
        raise CheckError(f"chain {chain}: {net} drives nothing")
    flops = []
    segments = []
    names = []
    on_chain = set()
    length = 0
    inverted = False
    inverters = 0
    while True:
        targets = link_targets(netlist, models, blocks, net, 0, set())
        where = f"after {names[-1]}" if names else f"at {net}"
        if not targets:
            raise CheckError(f"chain {chain}: the chain ends {where}")
        if len(targets) > 1:
            found = ", ".join(str(target) for _, target, _ in targets[:4])
            raise CheckError(f"chain {chain}: the chain forks {where} into {found}")
        kind, target, link_inverters = targets[0]
        inverters += link_inverters
        inverted ^= link_inverters % 2 == 1
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain}: the chain leaves at {target}")
            break
        if target in on_chain:
            raise CheckError(f"chain {chain}: the chain loops at {target}")
        on_chain.add(target)

        if kind == "block":
            name, bit = target
            part = blocks[netlist.instances[name]["master"]]["chains"][bit]
            length += part["length"]
            inverters += part["link_inverters"]
            inverted ^= part["parity"] == 1
            segments.append({"instance": name, "chain": bit, "length": part["length"]})
            names += [f"{name}/{part['first']}", f"{name}/{part['last']}"]
            net = netlist.instances[name]["pins"].get(f"scan_out[{bit}]")
            if net is None:
                raise CheckError(f"chain {chain}: {name} leaves scan_out[{bit}] open")
            continue

        flops.append(target)
        names.append(target.lstrip("\\"))
        if not segments or "instance" in segments[-1]:
            segments.append({"length": 0})
        segments[-1]["length"] += 1
        length += 1
        net = netlist.instances[target]["pins"].get("QN")
        if net is None:
            raise CheckError(f"chain {chain}: {target} drives no net")
        inverted = not inverted
    return {"chain": chain, "length": length, "parity": int(inverted), "link_inverters": inverters,
            "first": names[0] if names else None, "last": names[-1] if names else None,
            "segments": segments, "flops": flops}


def route_text(chain):
    """The chain's parts in order, such as 'top 9,812, u_port0.0 ... u_port7.0'."""
    parts = []
    for segment in chain["segments"]:
        if "instance" in segment:
            parts.append(f"{segment['instance']}.{segment['chain']}")
        else:
            parts.append(f"top {segment['length']:,}")
    if len(parts) > 3:
        parts = parts[:2] + ["..."] + parts[-1:]
    return ", ".join(parts)


def trace_level(netlist, models, blocks):
    """Every chain of a level, with each scan flop and each block chain on
    exactly one of them."""
    if "scan_in" not in netlist.widths:
        raise CheckError(f"{netlist.path}: no scan_in port")
    chains = [trace_chain(netlist, models, blocks, chain) for chain in range(netlist.widths["scan_in"])]

    chained = set()
    used = set()
    for chain in chains:
        chained.update(chain["flops"])
        used.update((segment["instance"], segment["chain"]) for segment in chain["segments"] if "instance" in segment)
    scan_flops = {name for name, instance in netlist.instances.items() if is_scan_flop(instance["master"])}
    loose = sorted(scan_flops - chained)
    if loose:
        raise CheckError(f"{len(loose)} scan flops of {netlist.module} on no chain, such as {loose[0].lstrip(chr(92))}")
    for name, instance in sorted(netlist.instances.items()):
        if instance["master"] not in blocks:
            continue
        for bit in range(len(blocks[instance["master"]]["chains"])):
            if (name, bit) not in used:
                raise CheckError(f"chain {bit} of {name} is on no chain of {netlist.module}")
    return chains, len(scan_flops)


# The top's chain plan: chains 0 to 3 through every port in order, each rx
# chain through its own port, and the clk_csr and clk_host chains in the
# top alone.
def check_plan(netlist, chains):
    if netlist.module != "lsc_top":
        return
    for chain in chains:
        number = chain["chain"]
        if number < 4:
            plan = [(f"u_port{port}", number) for port in range(8)]
        elif number < 12:
            plan = [(f"u_port{number - 4}", 4)]
        else:
            plan = []
        route = [(segment["instance"], segment["chain"]) for segment in chain["segments"] if "instance" in segment]
        if route != plan:
            raise CheckError(f"chain {number}: runs through {route}, the interface gives {plan}")


# rx lanes
# Shift mode leaves out the lanes' hold, since their only loads are capture
# flops, which take their scan input there. So through buffers and inverters
# a lane must reach the D pins of scan flops, or at the top a partition's
# lane pin, and nothing else.
LANE_PORT = re.compile(r"^rx\d*_data$")


def lane_loads(netlist, models, blocks, net, seen):
    if net in seen:
        return []
    seen.add(net)
    found = []
    for alias in netlist.aliases.get(net, []):
        found += lane_loads(netlist, models, blocks, alias, seen)
    for name, pin in netlist.loads.get(net, []):
        master = netlist.instances[name]["master"]
        if is_scan_flop(master) and pin == "D":
            found.append(("flop", name))
            continue
        if master in blocks and re.fullmatch(r"rx_data\[\d+\]", pin):
            found.append(("block", f"{name}/{pin}"))
            continue
        directions = dict(models.get(model_name(master), []))
        if directions.get(pin) == "output":
            continue
        if not (is_buffer(master) or is_inverter(master)) or directions.get(pin) != "input":
            found.append(("other", f"{name.lstrip(chr(92))}/{pin}"))
            continue
        for out_pin, direction in directions.items():
            out_net = netlist.instances[name]["pins"].get(out_pin)
            if direction == "output" and out_net is not None:
                found += lane_loads(netlist, models, blocks, out_net, seen)
    return found


def trace_lanes(netlist, models, blocks):
    """Each lane bit with the scan flops whose D pins it reaches, and each
    lane that reaches anything else. At the top, lane rx<p>_data[k] must
    reach u_port<p>/rx_data[k] alone."""
    lanes = {}
    faults = {}
    for port in sorted(name for name in netlist.inputs if LANE_PORT.match(name)):
        for bit in range(netlist.widths[port]):
            net = f"{port}[{bit}]" if netlist.widths[port] > 1 else port
            loads = lane_loads(netlist, models, blocks, net, set())
            flops = sorted(target for kind, target in loads if kind == "flop")
            pins = sorted(target for kind, target in loads if kind == "block")
            others = sorted(target for kind, target in loads if kind == "other")
            lanes[net] = flops
            match = re.fullmatch(r"rx(\d+)_data\[(\d+)\]", net)
            plan = [f"u_port{match.group(1)}/rx_data[{match.group(2)}]"] if match else []
            if others:
                faults[net] = f"reaches {others[0]}, which is no capture flop's D pin"
            elif blocks and (flops or pins != plan):
                faults[net] = f"reaches {', '.join(pins + flops) or 'nothing'}, the interface gives {plan}"
            elif not blocks and not flops:
                faults[net] = "reaches no capture flop"
    return lanes, faults


def report_lanes(netlist, lanes, faults):
    flops = {flop for loads in lanes.values() for flop in loads}
    if flops:
        print(f"{netlist.module}: {len(lanes)} lanes on the D pins of {len(flops)} scan flops")
    else:
        print(f"{netlist.module}: {len(lanes)} lanes, each on its own partition's lane pin")
    for lane, fault in sorted(faults.items()):
        print(f"{netlist.module}: lane {lane} {fault}")


# faulty cases
def read_case(path):
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) == 7 and words[0] == "chain" and words[2] == "flop" and words[4] == "tie":
                edits.append({"chain": int(words[1]), "flop": int(words[3]), "pin": words[5], "value": words[6]})
            elif len(words) == 7 and words[0] == "lane" and words[2] == "flop" and words[4] == "tie":
                edits.append({"lane": words[1], "flop": int(words[3]), "pin": words[5], "value": words[6]})
            elif len(words) == 9 and words[0] == "lane" and words[2:4] == ["drives", "chain"] and words[5] == "flop" \
                    and words[7] == "pin":
                edits.append({"chain": int(words[4]), "flop": int(words[6]), "pin": words[8], "net": words[1]})
            elif len(words) == 3 and words[0] == "lane" and words[2] == "held":
                edits.append({"lane": words[1], "held": True})
            elif len(words) == 4 and words[0] == "chain" and words[2] == "length":
                edits.append({"chain": int(words[1]), "length": int(words[3])})
            else:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not edits:
        raise CheckError(f"{path}: no edits")
    return edits


def apply_case(netlist, chains, lanes, edits):
    """The netlist text with the case's pins tied or put on a lane, the
    chains with its length changes, the lanes that the bench holds still (a
    mask for each lane port), and the chains and lanes that the case
    touches."""
    replacements = []
    edited = set()
    held = {}
    for edit in edits:
        if "held" in edit:
            lane = edit["lane"]
            match = re.fullmatch(r"(\w+)\[(\d+)\]", lane)
            if lane not in lanes or not match:
                raise CheckError(f"case: no lane {lane}")
            port, bit = match.group(1), int(match.group(2))
            held[port] = held.get(port, 0) | 1 << bit
            edited.add(port)
            print(f"case: the bench holds lane {lane} still")
            continue
        if "length" in edit:
            chain = chains[edit["chain"]]
            chain["length"] += edit["length"]
            edited.add(edit["chain"])
            print(f"case: chain {edit['chain']} expected {chain['length']} flops long")
            continue
        if "lane" in edit:
            lane = edit["lane"]
            if lane not in lanes:
                raise CheckError(f"case: no lane {lane}, only {', '.join(sorted(lanes)[:3])} and more")
            if not 1 <= edit["flop"] <= len(lanes[lane]):
                raise CheckError(f"case: lane {lane} reaches no flop {edit['flop']} of this level")
            name = lanes[lane][edit["flop"] - 1]
            number = [chain["chain"] for chain in chains if name in chain["flops"]][0]
            where = f"lane {lane} flop {edit['flop']}, on chain {number}"
        else:
            chain = chains[edit["chain"]]
            if not 1 <= edit["flop"] <= len(chain["flops"]):
                raise CheckError(f"case: chain {edit['chain']} has no flop {edit['flop']}")
            name = chain["flops"][edit["flop"] - 1]
            number = edit["chain"]
            where = f"chain {number} flop {edit['flop']}"
        if "net" in edit:
            if edit["net"] not in lanes:
                raise CheckError(f"case: no lane {edit['net']}")
            net = edit["net"]
            edited.add(net)
        else:
            net = f"1'b{edit['value']}"
        instance = netlist.instances[name]
        text = netlist.text[instance["start"]:instance["end"]]
        pattern = re.compile(r"\.%s\s*\([^)]*\)" % re.escape(edit["pin"]))
        if len(pattern.findall(text)) != 1:
            raise CheckError(f"case: {name} has no pin {edit['pin']}")
        text = pattern.sub(f".{edit['pin']}({net})", text)
        replacements.append((instance["start"], instance["end"], text))
        edited.add(number)
        print(f"case: {where} ({name.lstrip(chr(92))}) has {edit['pin']} on {net}")
    text = netlist.text
    for start, end, replacement in sorted(replacements, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, held, verdict_order(edited)


def verdict_order(items):
    """Chains by number, then lane ports by name, as the verdict files list them."""
    return sorted(items, key=lambda item: (isinstance(item, str), item))


# cell wrappers
def write_wrappers(path, netlists, models, seq_cells, stubs):
    """The netlists' LVT and SLVT cells as wrappers of the kit's RVT models,
    and each stub as a module of inputs alone, so that its outputs float."""
    lines = ["`timescale 1ns/1ps", ""]
    masters = {instance["master"] for netlist in netlists for instance in netlist.instances.values()}
    modules = {netlist.module for netlist in netlists}
    for master in sorted(masters - modules):
        if master in stubs:
            lines += stub_module(master, netlists)
            continue
        model = model_name(master)
        if model is None:
            raise CheckError(f"{master} is no cell of the kit")
        if PHYSICAL_CELLS.match(master):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if model not in models:
            raise CheckError(f"no model for {master}")
        if model == master:
            continue
        ports = models[model]
        # Flop outputs get 20 ps, so that a clock tree of zero-delay buffers
        # cannot reach a flop after the data of the flop before it.
        delayed = master in seq_cells and not master.startswith("ICG")
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if direction == "output" and delayed:
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.02 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} kit_cell ({', '.join(connections)});")
        lines += ["endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def stub_module(master, netlists):
    widths = {}
    for netlist in netlists:
        for instance in netlist.instances.values():
            if instance["master"] != master:
                continue
            for pin in instance["pins"]:
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                name, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
                widths[name] = max(widths.get(name, 1), bit + 1)
    lines = [f"module {master} ({', '.join(sorted(widths))});"]
    for name in sorted(widths):
        lines.append(f"  input [{widths[name] - 1}:0] {name};" if widths[name] > 1 else f"  input {name};")
    return lines + ["endmodule", ""]


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("sim.log", "sim.status", "failed.txt", "edited.txt"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))
    models = read_models(arguments.models)
    seq_file = [name for name in os.listdir(arguments.models) if name.startswith("asap7sc7p5t_SEQ_RVT_")][0]
    seq_text = open(os.path.join(arguments.models, seq_file)).read()
    seq_models = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", seq_text, re.M))

    blocks = {}
    netlists = []
    if arguments.block:
        block = Netlist(arguments.block)
        block_chains, block_flops = trace_level(block, models, {})
        blocks[block.module] = {"chains": block_chains}
        netlists.append(block)
        print(f"{block.module}: {block_flops} scan flops on {len(block_chains)} chains of "
              f"{', '.join(str(chain['length']) for chain in block_chains)} flops")
        block_lanes, block_faults = trace_lanes(block, models, {})
        report_lanes(block, block_lanes, block_faults)
    netlist = Netlist(arguments.netlist)
    netlists.append(netlist)
    chains, scan_flops = trace_level(netlist, models, blocks)
    check_plan(netlist, chains)
    lanes, faults = trace_lanes(netlist, models, blocks)

    text = netlist.text
    edited = []
    held = {}
    if arguments.case:
        edits = read_case(os.path.join(arguments.case, "edits.txt"))
        text, held, edited = apply_case(netlist, chains, lanes, edits)
    netlist_copy = os.path.join(arguments.out, "netlist.v")
    with open(netlist_copy, "w") as stream:
        stream.write(text)

    # The lanes as simulated, after the case's edits.
    if text != netlist.text:
        lanes, faults = trace_lanes(Netlist(netlist_copy), models, blocks)
    report_lanes(netlist, lanes, faults)
    lane_faults = dict(faults)
    if arguments.block:
        lane_faults.update({f"{block.module}/{lane}": fault for lane, fault in block_faults.items()})
    sources = [os.path.abspath(netlist_copy)]
    if arguments.block:
        block_copy = os.path.join(arguments.out, "block.v")
        with open(block_copy, "w") as stream:
            stream.write(netlists[0].text)
        sources.insert(0, os.path.abspath(block_copy))

    seq_cells = {master for master in (instance["master"] for item in netlists for instance in item.instances.values())
                 if KIT_CELL.match(master) and KIT_CELL.match(master).group(1) in seq_models}
    wrappers = os.path.join(arguments.out, "cells.v")
    write_wrappers(wrappers, netlists, models, seq_cells, set(arguments.stub))

    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    model_paths = [os.path.join(arguments.models, name) for name in sorted(os.listdir(arguments.models))
                   if any(name.startswith(f"asap7sc7p5t_{group}_RVT_") for group in MODEL_FILES)]
    with open(os.path.join(arguments.out, "sim.f"), "w") as stream:
        for path in model_paths + [os.path.abspath(wrappers)] + sources + [os.path.abspath(arguments.bench)]:
            stream.write(path + "\n")
        for chain in chains:
            stream.write(f"+length{chain['chain']}={chain['length']}\n+parity{chain['chain']}={chain['parity']}\n")
        stream.write(f"+cycles={cycles}\n")
        for port, mask in sorted(held.items()):
            stream.write(f"+held_{port}={mask:x}\n")

    summary = {"netlist": os.path.abspath(arguments.origin or arguments.netlist),
               "block": os.path.abspath(arguments.block) if arguments.block else None,
               "cycles": cycles, "edited": edited,
               "lane_ports": sorted({lane.split("[")[0] for lane in lanes}),
               "lane_faults": lane_faults,
               "chains": [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]}
    with open(os.path.join(arguments.out, "chains.json"), "w") as stream:
        json.dump(summary, stream, indent=2)
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'link inverters':>14}  first and last flop")
    for chain in chains:
        print(f"{chain['chain']:>5}  {chain['length']:>6}  {chain['parity']:>6}  {chain['link_inverters']:>14}  "
              f"{chain['first']} ... {chain['last']}")
        if blocks:
            print(f"{'':>37}  {route_text(chain)}")
    print(f"{scan_flops} scan flops of {netlist.module} on {len(chains)} chains, {cycles} shift cycles")


# verdict
def judge(arguments):
    summary = json.load(open(os.path.join(arguments.out, "chains.json")))
    log_path = os.path.join(arguments.out, "sim.log")
    status_path = os.path.join(arguments.out, "sim.status")
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        raise CheckError(f"{arguments.out}: the simulation left no log or status")
    status = int(open(status_path).read().strip())
    lines = open(log_path).read().splitlines()
    results = {}
    lane_results = {}
    for line in lines:
        match = re.match(r"^CHAIN (\d+) length (\d+) parity (\d) (PASS|FAIL)", line)
        if match:
            chain, length, parity, verdict = match.groups()
            results[int(chain)] = (int(length), int(parity), verdict)
        match = re.match(r"^LANES (\w+) \d+ lanes, \d+ edges .* (PASS|FAIL)$", line)
        if match:
            lane_results[match.group(1)] = match.group(2)
        if line.startswith(("CHAIN ", "LANES ")):
            print(line)
    failed = []
    for chain in summary["chains"]:
        number = chain["chain"]
        if number not in results:
            raise CheckError(f"chain {number}: no result in {log_path} (simulator status {status})")
        length, parity, verdict = results[number]
        if (length, parity) != (chain["length"], chain["parity"]):
            raise CheckError(f"chain {number}: the bench shifted length {length} parity {parity}, "
                             f"the trace gave {chain['length']} and {chain['parity']}")
        if verdict == "FAIL":
            failed.append(number)
    for port in summary["lane_ports"]:
        if port not in lane_results:
            raise CheckError(f"lanes {port}: no result in {log_path} (simulator status {status})")
        if lane_results[port] == "FAIL":
            failed.append(port)
    passed = "SCAN PASS" in lines
    if (not failed) != passed or (status == 0) != passed:
        raise CheckError(f"bench verdict, chain results and simulator status {status} disagree")
    for lane, fault in sorted(summary["lane_faults"].items()):
        print(f"lane {lane} {fault}")
    failed = verdict_order(failed + list(summary["lane_faults"]))
    with open(os.path.join(arguments.out, "failed.txt"), "w") as stream:
        stream.write(" ".join(str(item) for item in failed) + "\n")
    with open(os.path.join(arguments.out, "edited.txt"), "w") as stream:
        stream.write(" ".join(str(item) for item in summary["edited"]) + "\n")
    if failed:
        print(f"scan shift FAIL: chains and lanes {' '.join(str(item) for item in failed)}")
        return 1
    print(f"scan shift PASS: {len(results)} chains, {summary['cycles']} shift cycles, "
          f"lanes {' '.join(summary['lane_ports'])} moving at every edge of their rx clock")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains, write the netlist copy, cell wrappers and bench file list")
    step.add_argument("--netlist", required=True)
    step.add_argument("--models", required=True, help="folder of the kit's cell models")
    step.add_argument("--bench", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--case", help="folder of a faulty case (edits.txt)")
    step.add_argument("--block", help="netlist of the block that the netlist instantiates, with its chains")
    step.add_argument("--stub", action="append", default=[], help="macro whose outputs float, with no chain")
    step.add_argument("--origin", help="file that the netlist was written from, for the record")
    step = steps.add_parser("judge", help="read the simulation's log against the traced chains")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
