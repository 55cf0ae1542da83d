#!/usr/bin/env python3
"""Placed slack of each sign-off mode, held against signoff/pending."""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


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


def main():
    if len(sys.argv) < 4:
        print("usage: check_slack.py PENDING BUILD LEVEL...")
        return 2
    pending = pending_keys(sys.argv[1])
    build = Path(sys.argv[2])
    failures = 0
    for level in sys.argv[3:]:
        for mode in MODES:
            reports = build / level / "reports" / mode
            try:
                figures = read_summary(reports / "summary.txt")
                unconstrained = unconstrained_count(reports / "unconstrained.rpt", reports / "clock_ports.txt")
            except (OSError, ValueError) as error:
                print(f"FAIL {level} {mode}: {error}")
                failures += 1
                continue
            misses = {
                "setup": float(figures["setup_wns_ps"]) < 0.0,
                "hold": float(figures["hold_wns_ps"]) < 0.0,
                "unconstrained": unconstrained > 0,
            }
            line = (f"{level} {mode}: setup WNS {figures['setup_wns_ps']} ps, TNS {figures['setup_tns_ps']} ps, "
                    f"hold WNS {figures['hold_wns_ps']} ps, {unconstrained} unconstrained")
            for kind, missed in misses.items():
                key = f"{level}_placed_{mode}_{kind}"
                if missed and key not in pending:
                    print(f"FAIL {line}: {kind} not listed as {key}")
                    failures += 1
                elif missed:
                    print(f"open {line}: {kind} listed as {key}")
            if not any(misses.values()):
                print(f"pass {line}")
    print(f"{failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
