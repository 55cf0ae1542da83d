#!/usr/bin/env python3
"""Every rx port of the top meets one buffer, the first cell inside its partition.

Usage: check_port_buffers.py TOP_DEF PORT_DEF

The plan puts each partition's south edge at the die edge, so the trace
lanes and rx clocks run from the top's pins straight into the partitions,
and the buffer behind each pin is the partition's own input buffer. Sign-off
sees a hardened partition only through its views, so this check stands in
for its port-buffer rule on those ports:

- in the top's DEF, each net rx{p}_data[i] and rx{p}_clk joins its pin to the
  same-named pin of u_port{p}, and to nothing else;
- in the partition's DEF, each net rx_data[i] and rx_clk joins its pin to the
  input A of one buffer (a BUF cell) and to nothing else, and every lane and
  the clock meet the same buffer cell, so that they stay matched.

Any other connection, a missing net, instance or cell, or an unparsed net
entry fails.
"""

import re
import sys

PORTS = 8
LANES = 20

failures = []


def fail(message):
    failures.append(message)


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section")
    return match.group(1)


def nets(text, wanted):
    """Connections of the named nets: name -> list of (instance, pin)."""
    found = {}
    for entry in section(text, "NETS").split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        match = re.match(r"-\s+(\S+)\s*(.*)", entry, re.S)
        if not match:
            raise SystemExit(f"unparsed net entry: {entry[:80]}")
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        head = match.group(2).split("+", 1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not pairs:
            raise SystemExit(f"net {name}: no connections parsed")
        found[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs]
    return found


def components(text):
    masters = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    return masters


def check_top(text):
    masters = components(text)
    wanted = {}
    for port in range(PORTS):
        for lane in range(LANES):
            wanted[f"rx{port}_data[{lane}]"] = (port, f"rx_data[{lane}]")
        wanted[f"rx{port}_clk"] = (port, "rx_clk")
    found = nets(text, wanted)
    for name, (port, pin) in wanted.items():
        if name not in found:
            fail(f"top: no net {name}")
            continue
        expected = sorted([("PIN", name), (f"u_port{port}", pin)])
        if sorted(found[name]) != expected:
            fail(f"top: {name} joins {found[name]}, not only its pin and u_port{port}/{pin}")
    for port in range(PORTS):
        if masters.get(f"u_port{port}") != "lsc_port":
            fail(f"top: u_port{port} is not an lsc_port")
    print(f"top: {len(found)} of {len(wanted)} rx nets checked")


def check_port(text):
    masters = components(text)
    wanted = {f"rx_data[{lane}]" for lane in range(LANES)} | {"rx_clk"}
    found = nets(text, wanted)
    cells = {}
    for name in sorted(wanted):
        if name not in found:
            fail(f"partition: no net {name}")
            continue
        loads = [pair for pair in found[name] if pair != ("PIN", name)]
        if len(loads) != 1 or len(found[name]) != 2:
            fail(f"partition: {name} joins {found[name]}, not its pin and one buffer")
            continue
        inst, pin = loads[0]
        master = masters.get(inst)
        if master is None:
            fail(f"partition: {name} meets {inst}, which is not among the components")
            continue
        if not master.startswith("BUF") or pin != "A":
            fail(f"partition: {name} meets {master} {inst}/{pin}, not a buffer's input")
        cells[name] = master
    if len(set(cells.values())) > 1:
        fail(f"partition: the lanes and rx_clk meet different cells: {sorted(set(cells.values()))}")
    print(f"partition: {len(cells)} of {len(wanted)} rx pins checked, meeting "
          f"({', '.join(sorted(set(cells.values())))})")


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    with open(argv[1]) as handle:
        check_top(handle.read())
    with open(argv[2]) as handle:
        check_port(handle.read())
    for message in failures:
        print("FAIL", message)
    if failures:
        return 1
    print("PASS every rx port meets one buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
