#!/usr/bin/env python3
"""Flat timing across the hierarchy, judged against the specification's timing targets."""

import re
import sys

USAGE = "usage: flat_timing_report.py [--out REPORT] CORNER/MODE=SESSION_DIR ..."
FIELDS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
INPUTS = ["top_netlist", "top_spef", "port_netlist", "port_spef", "sdc"]
WORST_ENDPOINTS = 5

# Setup is closed at SS, hold at SS and FF, each in both modes.
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}
REQUIRED = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


def read_summary(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            figures[words[0]] = words[1]
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for field in FIELDS:
        figures[field] = float(figures[field])
    return figures


# endpoints of report_checks -format end, worst first
def read_endpoints(path):
    endpoints = []
    with open(path) as stream:
        for line in stream:
            match = ENDPOINT.match(line.strip())
            if match:
                endpoints.append((float(match.group(5)), match.group(1)))
    return sorted(endpoints)[:WORST_ENDPOINTS]


def main(arguments):
    out = None
    if arguments[:1] == ["--out"]:
        if len(arguments) < 2:
            print(USAGE, file=sys.stderr)
            return 1
        out = arguments[1]
        arguments = arguments[2:]
    sessions = {}
    for argument in arguments:
        match = re.match(r"^(SS|FF)/(func|shift)=(.+)$", argument)
        if not match:
            print(USAGE, file=sys.stderr)
            return 1
        sessions[(match.group(1), match.group(2))] = match.group(3)

    lines = []
    misses = []
    for key in REQUIRED:
        if key not in sessions:
            misses.append(f"{key[0]} {key[1]}: no session given, so it was not timed")
    rows = []
    worst = []
    for (corner, mode), folder in sorted(sessions.items(), key=lambda item: REQUIRED.index(item[0])):
        try:
            figures = read_summary(f"{folder}/summary.txt")
            for check in ("setup", "hold"):
                judged = check in JUDGED[corner]
                slack = figures[f"{check}_wns_ps"]
                rows.append((corner, mode, check, slack, figures[f"{check}_tns_ps"], "yes" if judged else "no"))
                if judged and slack < 0:
                    misses.append(f"{corner} {mode} {check} WNS {slack:+.1f} ps, TNS {figures[f'{check}_tns_ps']:.1f} ps")
                if judged:
                    for slack_end, endpoint in read_endpoints(f"{folder}/{check}_ends.rpt"):
                        worst.append((corner, mode, check, slack_end, endpoint))
        except (OSError, ValueError) as error:
            misses.append(f"{corner} {mode}: cannot be judged: {error}")

    lines.append(f"{'corner':<6} {'mode':<6} {'check':<6} {'WNS (ps)':>10} {'TNS (ps)':>16} {'judged':>7}")
    for corner, mode, check, slack, total, judged in rows:
        lines.append(f"{corner:<6} {mode:<6} {check:<6} {slack:>10.1f} {total:>16.1f} {judged:>7}")
    lines.append("")
    lines.append("inputs:")
    for (corner, mode), folder in sorted(sessions.items(), key=lambda item: REQUIRED.index(item[0])):
        try:
            figures = read_summary(f"{folder}/summary.txt")
        except (OSError, ValueError):
            continue
        for name in INPUTS:
            lines.append(f"{corner:<6} {mode:<6} {name:<13} {figures.get(name, 'not given')}")
    lines.append("")
    lines.append("worst endpoints of each judged check (full paths in each session's setup_paths.rpt and hold_paths.rpt):")
    for corner, mode, check, slack, endpoint in worst:
        lines.append(f"{corner:<6} {mode:<6} {check:<6} {slack:>10.1f}  {endpoint}")
    lines.append("")
    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append("flat timing: " + ("FAIL" if misses else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
