#!/usr/bin/env python3
"""Placed and routed slack of each sign-off mode, held against signoff/pending."""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")

# routed reports by mode and corner, as the route stages name them
ROUTED = {
    ("func", "SS"): "final_func",
    ("shift", "SS"): "final_shift",
    ("func", "FF"): "final_fast",
    ("shift", "FF"): "final_fast_shift",
}

# A listed placed setup miss in func stands only within 5% of clk_core's
# 740.7 ps period beyond the figure that its row gives ("misses setup by
# N ps"); beyond that the row no longer covers the miss.
PLACED_FUNC_SETUP_MARGIN_PS = 37.0


def pending_rows(path):
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def listed_setup_miss(reason):
    match = re.search(r"misses setup by (\d+(?:\.\d+)?) ps", reason)
    return float(match.group(1)) if match else None


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        name, value = line.split(None, 1)
        figures[name] = value
    for name in ("mode", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures


def unconstrained_count(path, clock_ports_path):
    clock_ports = set(Path(clock_ports_path).read_text().split())
    stated = 0
    listed = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
        if match:
            stated += int(match.group(1))
        elif line.startswith("  "):
            listed.append(line.strip())
        else:
            raise ValueError(f"{path}: unread line: {line}")
    if len(listed) != stated:
        raise ValueError(f"{path}: {stated} unconstrained endpoints stated, {len(listed)} listed")
    return len([name for name in listed if name not in clock_ports])


def judge(line, misses, key_of, pending, beyond=None):
    beyond = beyond or {}
    failures = 0
    for kind, missed in misses.items():
        key = key_of(kind)
        if missed and key not in pending:
            print(f"FAIL {line}: {kind} not listed as {key}")
            failures += 1
        elif missed and kind in beyond:
            print(f"FAIL {line}: {kind} is listed as {key}, but {beyond[kind]}")
            failures += 1
        elif missed:
            print(f"open {line}: {kind} listed as {key}")
    if not any(misses.values()):
        print(f"pass {line}")
    return failures


def check_placed(build, level, pending):
    failures = 0
    for mode in MODES:
        reports = build / level / "reports" / mode
        try:
            figures = read_summary(reports / "summary.txt")
            unconstrained = unconstrained_count(reports / "unconstrained.rpt", reports / "clock_ports.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL {level} {mode}: {error}")
            failures += 1
            continue
        setup = float(figures["setup_wns_ps"])
        misses = {
            "setup": setup < 0.0,
            "hold": float(figures["hold_wns_ps"]) < 0.0,
            "unconstrained": unconstrained > 0,
        }
        beyond = {}
        key = f"{level}_placed_{mode}_setup"
        if mode == "func" and misses["setup"] and key in pending:
            listed = listed_setup_miss(pending[key])
            if listed is None:
                beyond["setup"] = "the row gives no figure (misses setup by N ps)"
            elif setup < -(listed + PLACED_FUNC_SETUP_MARGIN_PS):
                beyond["setup"] = (f"{setup} ps is beyond the row's {listed} ps by more than "
                                   f"{PLACED_FUNC_SETUP_MARGIN_PS} ps (5% of the period)")
        line = (f"{level} placed {mode}: setup WNS {figures['setup_wns_ps']} ps, TNS {figures['setup_tns_ps']} ps, "
                f"hold WNS {figures['hold_wns_ps']} ps, {unconstrained} unconstrained")
        failures += judge(line, misses, lambda kind: f"{level}_placed_{mode}_{kind}", pending, beyond)
    return failures


# Setup is judged at SS only, hold at both corners.
def check_routed(build, level, pending):
    failures = 0
    for (mode, corner), folder in ROUTED.items():
        path = build / level / "reports" / folder / "summary.txt"
        try:
            figures = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level} routed {mode} {corner}: {error}")
            failures += 1
            continue
        if figures["mode"] != mode:
            print(f"FAIL {level} routed {mode} {corner}: {path} is of mode {figures['mode']}")
            failures += 1
            continue
        misses = {"hold": float(figures["hold_wns_ps"]) < 0.0}
        if corner == "SS":
            misses["setup"] = float(figures["setup_wns_ps"]) < 0.0
        line = (f"{level} routed {mode} {corner}: setup WNS {figures['setup_wns_ps']} ps, "
                f"hold WNS {figures['hold_wns_ps']} ps, TNS {figures['hold_tns_ps']} ps")
        failures += judge(line, misses, lambda kind: f"{level}_routed_{mode}_{corner}_{kind}", pending)
    return failures


def main():
    arguments = sys.argv[1:]
    routed = "--routed" in arguments
    arguments = [argument for argument in arguments if argument != "--routed"]
    if len(arguments) < 3:
        print("usage: check_slack.py PENDING BUILD [--routed] LEVEL...")
        return 2
    pending = pending_rows(arguments[0])
    build = Path(arguments[1])
    failures = 0
    for level in arguments[2:]:
        if routed:
            failures += check_routed(build, level, pending)
        else:
            failures += check_placed(build, level, pending)
    print(f"{failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
