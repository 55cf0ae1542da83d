#!/usr/bin/env python3
"""Per-lane capture report of one partition against the capture budget."""

import sys

# capture budget of the specification, in ps
INSERTION_LIMIT = 120.0
SKEW_LIMIT = 25.0
MISMATCH_LIMIT = 40.0
LANES = 20
USAGE = "usage: capture_report.py [--table REPORT.rst] CORNER[/INSTANCE]=ARRIVALS.tsv ..."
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
    corner = corner.replace("/", ", ")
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
    return misses, (insertion, skew, worst)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Every lane of every instance with its clock arrival and both mismatches
# at each corner, then one line per instance and corner.
def write_table(path, arrivals, results, misses):
    corners = list(dict.fromkeys(corner for corner, _ in arrivals))
    instances = list(dict.fromkeys(instance for _, instance in arrivals))
    header = ["instance", "lane", "edge"]
    for corner in corners:
        header += [f"{corner} clock", f"{corner} mismatch r", f"{corner} mismatch f"]
    rows = []
    for instance in instances:
        for lane in range(LANES):
            for edge in ("rise", "fall"):
                row = [instance or "-", lane, edge]
                for corner in corners:
                    flops = arrivals.get((corner, instance))
                    if flops is None:
                        row += ["-", "-", "-"]
                        continue
                    clock, data_rise, data_fall = flops[(lane, edge)]
                    row += [f"{clock:.1f}", f"{data_rise - clock:+.1f}", f"{data_fall - clock:+.1f}"]
                rows.append(row)
    summary = []
    for (corner, instance), (insertion, skew, worst) in results.items():
        summary.append([instance or "-", corner, f"{insertion:.1f}", f"{skew:.1f}", f"{worst:+.1f}"])

    title = "Capture timing by lane"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Limits: insertion {INSERTION_LIMIT:.0f} ps, skew {SKEW_LIMIT:.0f} ps and mismatch "
                 f"+/-{MISMATCH_LIMIT:.0f} ps. Times are in ps, midway between early and late. The clock column is the "
                 "arrival at the flop from the clock pin, and each data column is the mismatch of a rising (r) or "
                 "falling (f) data edge, data arrival from its lane pin less that clock arrival.")
    lines.append("")
    lines += rst_table(["instance", "corner", "insertion", "skew", "worst mismatch"], summary)
    lines.append("")
    lines += rst_table(header, rows)
    lines.append("")
    if misses:
        lines += [f"* MISS {miss}" for miss in misses]
        lines.append("")
    lines.append("Result: " + ("FAIL" if misses else "PASS"))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main(arguments):
    table = None
    if arguments[:1] == ["--table"] and len(arguments) > 1:
        table = arguments[1]
        arguments = arguments[2:]
    if not arguments or any("=" not in argument for argument in arguments):
        print(USAGE, file=sys.stderr)
        return 1
    misses = []
    arrivals = {}
    results = {}
    for argument in arguments:
        corner, path = argument.split("=", 1)
        try:
            flops = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"capture report: {error}", file=sys.stderr)
            return 1
        found, figures = judge(corner, flops)
        misses += found
        corner, _, instance = corner.partition("/")
        arrivals[(corner, instance)] = flops
        results[(corner, instance)] = figures
    for miss in misses:
        print(f"MISS {miss}")
    if table:
        write_table(table, arrivals, results, misses)
        print(f"capture table: {table}")
    print("capture: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
