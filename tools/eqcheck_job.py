#!/usr/bin/env python3
"""Inputs, job file and verdict of one eqcheck run of a netlist against its RTL."""

import argparse
import json
import os
import re
import sys


class JobError(Exception):
    pass


# netlist edits
def module_header(text):
    start = re.search(r"^\s*module\s+\w+\s*\(", text, re.M)
    if not start:
        raise JobError("no module header")
    end = text.index(");", start.end())
    return start.end(), end


def remove_port(text, port):
    """The port leaves the header and its output declaration becomes a wire."""
    begin, end = module_header(text)
    names = [name.strip() for name in text[begin:end].split(",")]
    if port not in names:
        raise JobError(f"no port {port} in the module header")
    header = ",\n    ".join(name for name in names if name != port)
    text = text[:begin] + header + text[end:]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text,
                          flags=re.M)
    if count != 1:
        raise JobError(f"{count} output declarations of {port}")
    return text


def closing_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise JobError("unbalanced parentheses")


def tie_box_pin(text, master, pin, width):
    """Every instance of master gets the pin tied to 0, in both designs alike."""
    tied = 0
    position = 0
    result = []
    pattern = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(master), re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        body_end = closing_paren(text, match.end() - 1)
        body = text[match.end():body_end]
        pin_match = re.search(r"\.%s\s*\(" % re.escape(pin), body)
        if not pin_match:
            raise JobError(f"an instance of {master} has no pin {pin}")
        pin_open = match.end() + pin_match.end() - 1
        pin_close = closing_paren(text, pin_open)
        result.append(text[position:pin_open + 1] + f"{width}'b{'0' * width}")
        position = pin_close
        tied += 1
    result.append(text[position:])
    if tied == 0:
        raise JobError(f"no instance of {master}")
    return "".join(result), tied


def driver_of(text, net):
    """Instance, master and match span of the cell whose Y pin drives net."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\.Y\(%s\)([^;]*?)\);" % re.escape(net), re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise JobError(f"{len(matches)} cells drive {net} from a Y pin")
    return matches[0]


def apply_case(text, case_dir):
    """Edits of tests/cases, one a line; 'driver NET' turns the buffer that drives NET into an inverter, or back."""
    edits = []
    for line in open(os.path.join(case_dir, "edits.txt")):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] != "driver":
            raise JobError(f"cannot read the case line {line!r}")
        match = driver_of(text, words[1])
        master = match.group(1)
        kind = re.match(r"^(BUF|INV)x\w+?_ASAP7_75t_(\w+)$", master)
        if not kind:
            raise JobError(f"{words[1]} is driven by {master}, neither buffer nor inverter")
        swapped = f"{'INV' if kind.group(1) == 'BUF' else 'BUF'}x2_ASAP7_75t_{kind.group(2)}"
        text = text[:match.start(1)] + swapped + text[match.end(1):]
        edits.append(f"{words[1]}: {match.group(2)} {master} -> {swapped}")
    if not edits:
        raise JobError(f"{case_dir}: no edit")
    return text, edits


def remove_physical_cells(text):
    """Tap, fill and decap cells without connections have no function."""
    return re.subn(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


def netlist(arguments):
    text = open(arguments.input).read()
    text, count = remove_physical_cells(text)
    if count:
        print(f"{arguments.output}: {count} tap, fill and decap cells left out")
    for port in arguments.remove_port:
        text = remove_port(text, port)
    for tie in arguments.tie:
        master, pin, width = tie.split(":")
        text, count = tie_box_pin(text, master, pin, int(width))
        print(f"{arguments.output}: {pin} of {count} {master} instances tied to 0")
    if arguments.case:
        text, edits = apply_case(text, arguments.case)
        for edit in edits:
            print(f"case edit {edit}")
        with open(os.path.join(os.path.dirname(arguments.output), "edited.txt"), "w") as stream:
            stream.write("\n".join(edit.split(":")[0] for edit in edits) + "\n")
    with open(arguments.output, "w") as stream:
        stream.write(text)


def add_boxes(arguments):
    """The synthesis stages name the black boxes without defining them, so each gets the boxes' ports."""
    boxes = "".join(line for line in open(arguments.boxes) if not line.startswith("/*"))
    stages = sorted(name for name in os.listdir(arguments.stages) if name.endswith(".v"))
    if not stages:
        raise JobError(f"no stages in {arguments.stages}")
    for name in stages:
        with open(os.path.join(arguments.stages, name), "a") as stream:
            stream.write("\n" + boxes)
    print(f"{arguments.stages}: box ports added to {len(stages)} stages")


# job file
def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def job(arguments):
    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: 0" for name in arguments.zero) + "}",
    ]
    if arguments.ignore:
        lines.append(f"ignored_cells: {quoted(arguments.ignore)}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.rss_gb}",
    ]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# verdict
def judge(arguments):
    status_file = os.path.join(arguments.dir, "eqcheck.status")
    report_file = os.path.join(arguments.dir, "report.json")
    if not os.path.exists(status_file):
        raise JobError("no exit status: the run did not finish")
    status = int(open(status_file).read().strip())
    if not os.path.exists(report_file):
        raise JobError(f"no report (exit {status}); a time-out or a crash")
    report = json.load(open(report_file))
    verdict = report.get("verdict", "none")
    resources = report.get("resources", {})
    points = report.get("comparison", {}).get("compare_points_compared", 0)
    print(f"{arguments.level}: {verdict} (exit {status}), {points} compare points, "
          f"{resources.get('wall_s', 0):.1f} s, peak {resources.get('peak_rss_mb', 0)} MB")
    if report.get("why"):
        print(f"  why: {report['why']}")
    if arguments.expect_difference:
        differences = report.get("comparison", {}).get("differences", [])
        points = {difference.get(role) for difference in differences for role in ("golden", "candidate")}
        if status != 1 or verdict != "NOT-EQUIVALENT":
            print(f"expected a difference at {arguments.expect_difference}, got {verdict} (exit {status})")
            return 1
        if arguments.expect_difference not in points:
            print(f"a difference was found, but not at {arguments.expect_difference}: {sorted(map(str, points))}")
            return 1
        print(f"the edited netlist differs at {arguments.expect_difference}, as it must")
        return 0
    if status != 0 or verdict != "EQUIVALENT":
        return 1
    print(f"  claim: {report.get('claim', '')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist")
    command.add_argument("--input", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--remove-port", action="append", default=[])
    command.add_argument("--tie", action="append", default=[], help="MASTER:PIN:WIDTH")
    command.add_argument("--case")

    command = commands.add_parser("job")
    command.add_argument("--design", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--zero", nargs="*", default=[])
    command.add_argument("--ignore", nargs="*", default=[])
    command.add_argument("--hints", nargs="*", default=[])
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--wall", type=int, default=1200)
    command.add_argument("--rss-gb", type=int, default=14)

    command = commands.add_parser("boxes")
    command.add_argument("--boxes", required=True)
    command.add_argument("--stages", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--dir", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--expect-difference")

    arguments = parser.parse_args()
    try:
        if arguments.command == "netlist":
            return netlist(arguments) or 0
        if arguments.command == "job":
            return job(arguments) or 0
        if arguments.command == "boxes":
            return add_boxes(arguments) or 0
        return judge(arguments)
    except (JobError, OSError, ValueError) as error:
        print(f"eqcheck job: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
