#!/usr/bin/env python3
"""Per-lane capture report of one partition against the capture budget."""

import sys

# capture budget of the specification, in ps
INSERTION_LIMIT = 120.0
SKEW_LIMIT = 25.0
MISMATCH_LIMIT = 40.0
LANES = 20
USAGE = "usage: capture_report.py CORNER=ARRIVALS.tsv [CORNER=ARRIVALS.tsv ...]"
COLUMNS = ["lane", "edge", "flop", "clock_ps", "data_rise_ps", "data_fall_ps"]


def read_arrivals(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        lane = int(fields[0])
        edge = fields[1]
        if edge not in ("rise", "fall") or not 0 <= lane < LANES:
            raise ValueError(f"{path}:{number}: no capture flop lane {lane} edge {edge}")
        if (lane, edge) in flops:
            raise ValueError(f"{path}:{number}: lane {lane} {edge} given twice")
        clock, data_rise, data_fall = (float(value) for value in fields[3:])
        flops[(lane, edge)] = (clock, data_rise, data_fall)
    missing = [f"{lane} {edge}" for lane in range(LANES) for edge in ("rise", "fall") if (lane, edge) not in flops]
    if missing:
        raise ValueError(f"{path}: no arrivals for lanes {', '.join(missing)}")
    return flops


def judge(corner, flops):
    misses = []
    clocks = [clock for clock, _, _ in flops.values()]
    insertion = max(clocks)
    skew = max(clocks) - min(clocks)
    print(f"corner {corner}: insertion {insertion:.1f} ps (limit {INSERTION_LIMIT:.0f}), "
          f"skew {skew:.1f} ps (limit {SKEW_LIMIT:.0f})")
    if insertion > INSERTION_LIMIT:
        misses.append(f"{corner} insertion {insertion:.1f} ps")
    if skew > SKEW_LIMIT:
        misses.append(f"{corner} skew {skew:.1f} ps")

    # Mismatch is data arrival less clock arrival at the same flop, for a
    # rising and a falling data edge, so a late lane reads positive.
    print(f"{'lane':>4}  {'clock rise':>10}  {'clock fall':>10}  {'data':>11}  {'mismatch':>15}")
    worst = 0.0
    for lane in range(LANES):
        mismatches = []
        for edge in ("rise", "fall"):
            clock, data_rise, data_fall = flops[(lane, edge)]
            mismatches += [data_rise - clock, data_fall - clock]
        low = min(mismatches)
        high = max(mismatches)
        data = [value for edge in ("rise", "fall") for value in flops[(lane, edge)][1:]]
        print(f"{lane:>4}  {flops[(lane, 'rise')][0]:>10.1f}  {flops[(lane, 'fall')][0]:>10.1f}  "
              f"{min(data):>5.1f}-{max(data):<5.1f}  {low:>+7.1f} {high:>+7.1f}")
        for value in (low, high):
            if abs(value) > abs(worst):
                worst = value
            if abs(value) > MISMATCH_LIMIT:
                misses.append(f"{corner} lane {lane} mismatch {value:+.1f} ps")
    print(f"corner {corner}: worst mismatch {worst:+.1f} ps (limit +/-{MISMATCH_LIMIT:.0f})")
    return misses


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print(USAGE, file=sys.stderr)
        return 1
    misses = []
    for argument in arguments:
        corner, path = argument.split("=", 1)
        try:
            flops = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"capture report: {error}", file=sys.stderr)
            return 1
        misses += judge(corner, flops)
    for miss in misses:
        print(f"MISS {miss}")
    print("capture: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
