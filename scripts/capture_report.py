#!/usr/bin/env python3
"""Per-lane capture report of one partition against the capture budget."""

import re
import sys

# capture budget of the specification, in ps
INSERTION_LIMIT = 120.0
SKEW_LIMIT = 25.0
MISMATCH_LIMIT = 40.0
LANES = 20
EDGES = ("rise", "fall")
USAGE = ("usage: capture_report.py [--slack] [--table REPORT.rst] [--worst EXCERPT.rst] "
         "CORNER[/INSTANCE]=ARRIVALS.tsv ...")
COLUMNS = ["lane", "edge", "flop", "clock_ps", "data_rise_ps", "data_fall_ps"]
# Sessions from the lane tracing on also give the slacks at the data pin and
# the cells and start points of the lane's and the clock's fanin cones.
TRACED_COLUMNS = COLUMNS + ["setup_slack_ps", "hold_slack_ps", "lane_cells", "lane_starts",
                            "clock_cells", "clock_starts"]


def read_arrivals(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    header = lines[0].split("\t") if lines else []
    if header not in (COLUMNS, TRACED_COLUMNS):
        raise ValueError(f"{path}: header is neither {' '.join(COLUMNS)} nor {' '.join(TRACED_COLUMNS)}")
    traced = header == TRACED_COLUMNS
    flops = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        lane = int(fields[0])
        edge = fields[1]
        if edge not in EDGES or not 0 <= lane < LANES:
            raise ValueError(f"{path}:{number}: no capture flop lane {lane} edge {edge}")
        if (lane, edge) in flops:
            raise ValueError(f"{path}:{number}: lane {lane} {edge} given twice")
        record = dict(zip(("clock", "data_rise", "data_fall"), (float(value) for value in fields[3:6])))
        if traced:
            for name, value in zip(("setup", "hold"), fields[6:8]):
                record[name] = None if value == "unconstrained" else float(value)
            for name, value in zip(("lane_cells", "lane_starts", "clock_cells", "clock_starts"), fields[8:12]):
                record[name] = [] if value == "-" else value.split(",")
        flops[(lane, edge)] = record
    missing = [f"{lane} {edge}" for lane in range(LANES) for edge in EDGES if (lane, edge) not in flops]
    if missing:
        raise ValueError(f"{path}: no arrivals for lanes {', '.join(missing)}")
    return traced, flops


def mismatches(record):
    return record["data_rise"] - record["clock"], record["data_fall"] - record["clock"]


# A lane or clock reaches its partition pin through at most one buffer of
# the top, and its cone starts at its own pin alone.
def judge_tracing(corner, instance, flops):
    misses = []
    port = re.search(r"(\d+)$", instance)
    pins = f"rx{port.group(1)}" if port else "rx"
    for (lane, edge), record in sorted(flops.items()):
        where = f"{corner} lane {lane} {edge}"
        for kind, cells, starts, pin in (("lane", record["lane_cells"], record["lane_starts"], f"{pins}_data[{lane}]"),
                                         ("clock", record["clock_cells"], record["clock_starts"], f"{pins}_clk")):
            if starts != [pin]:
                misses.append(f"{where}: {kind} cone starts at {', '.join(starts) or 'nothing'}, not {pin}")
            if len(cells) > 1:
                misses.append(f"{where}: {kind} passes {len(cells)} cells of the top: {', '.join(cells)}")
            for cell in cells:
                master = cell.rpartition(":")[2]
                if not master.startswith("BUF"):
                    misses.append(f"{where}: {kind} passes {cell}, which is no buffer")
        for name in ("setup", "hold"):
            if record[name] is None:
                misses.append(f"{where}: no {name} check at the capture flop")
    return misses


def judge(corner, flops, traced):
    misses = []
    clocks = [record["clock"] for record in flops.values()]
    insertion = max(clocks)
    skew = max(clocks) - min(clocks)
    label = corner.replace("/", ", ")
    print(f"corner {label}: insertion {insertion:.1f} ps (limit {INSERTION_LIMIT:.0f}), "
          f"skew {skew:.1f} ps (limit {SKEW_LIMIT:.0f})")
    if insertion > INSERTION_LIMIT:
        misses.append(f"{label} insertion {insertion:.1f} ps")
    if skew > SKEW_LIMIT:
        misses.append(f"{label} skew {skew:.1f} ps")

    # Mismatch is data arrival less clock arrival at the same flop, for a
    # rising and a falling data edge, so a late lane reads positive.
    print(f"{'lane':>4}  {'clock rise':>10}  {'clock fall':>10}  {'data':>11}  {'mismatch':>15}")
    worst = None
    for lane in range(LANES):
        values = [(value, edge) for edge in EDGES for value in mismatches(flops[(lane, edge)])]
        low = min(value for value, _ in values)
        high = max(value for value, _ in values)
        data = [flops[(lane, edge)][name] for edge in EDGES for name in ("data_rise", "data_fall")]
        print(f"{lane:>4}  {flops[(lane, 'rise')]['clock']:>10.1f}  {flops[(lane, 'fall')]['clock']:>10.1f}  "
              f"{min(data):>5.1f}-{max(data):<5.1f}  {low:>+7.1f} {high:>+7.1f}")
        for value, edge in values:
            if worst is None or abs(value) > abs(worst[0]):
                worst = (value, lane, edge)
        for value in (low, high):
            if abs(value) > MISMATCH_LIMIT:
                misses.append(f"{label} lane {lane} mismatch {value:+.1f} ps")
    print(f"corner {label}: worst mismatch {worst[0]:+.1f} ps, lane {worst[1]} {worst[2]} "
          f"(limit +/-{MISMATCH_LIMIT:.0f})")
    figures = {"insertion": insertion, "skew": skew, "worst": worst}
    if traced:
        corner_name, _, instance = corner.partition("/")
        misses += judge_tracing(label, instance, flops)
        for name in ("setup", "hold"):
            slacks = [record[name] for record in flops.values() if record[name] is not None]
            figures[name] = min(slacks) if slacks else None
        top_cells = sorted({cell.partition(":")[0] for record in flops.values()
                            for cell in record["lane_cells"] + record["clock_cells"]})
        figures["buffers"] = len(top_cells)
        print(f"corner {label}: worst setup slack {format_slack(figures['setup'])} ps, "
              f"worst hold slack {format_slack(figures['hold'])} ps, {len(top_cells)} buffers of the top")
    return misses, figures


def format_slack(value):
    return "-" if value is None else f"{value:+.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def top_cells(cells):
    return " ".join(cell.partition(":")[0] for cell in cells) or "none"


def summary_rows(results, traced):
    rows = []
    for (corner, instance), figures in results.items():
        value, lane, edge = figures["worst"]
        row = [instance or "-", corner, f"{figures['insertion']:.1f}", f"{figures['skew']:.1f}",
               f"{value:+.1f}", f"{lane} {edge}"]
        if traced:
            row += [format_slack(figures["setup"]), format_slack(figures["hold"]), figures["buffers"]]
        rows.append(row)
    header = ["port", "corner", "insertion", "skew", "worst mismatch", "lane"]
    if traced:
        header += ["worst setup", "worst hold", "top buffers"]
    return header, rows


# The summary by port and corner, then every lane and edge of every port at
# each corner.
def write_table(path, arrivals, results, misses, traced):
    corners = list(dict.fromkeys(corner for corner, _ in arrivals))
    title = "Capture timing by lane"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Limits: insertion {INSERTION_LIMIT:.0f} ps, skew {SKEW_LIMIT:.0f} ps and mismatch "
                 f"+/-{MISMATCH_LIMIT:.0f} ps. Times are in ps, midway between early and late. The clock column is "
                 "the arrival at the capture flop from the port's clock pin. Data is the arrival at the flop's data "
                 "pin from the lane's pin, for a rising (r) and a falling (f) data edge, and each mismatch is that "
                 "data arrival less the clock arrival, so a late lane reads positive. Insertion is the latest clock "
                 "arrival of the port and skew its spread over the 40 flops.")
    if traced:
        lines.append("")
        lines.append("Setup and hold are the worst slacks of all paths into the flop's data pin, from either clock "
                     "edge, with the constraints' budgets. The last column names the cells of the top that the lane "
                     "passes before its partition pin.")
    lines.append("")
    header, rows = summary_rows(results, traced)
    lines += rst_table(header, rows)
    lines.append("")
    for corner in corners:
        heading = f"Lanes at {corner}"
        lines += [heading, "-" * len(heading), ""]
        header = ["port", "lane", "edge", "clock", "data r", "data f", "mismatch r", "mismatch f"]
        if traced:
            header += ["setup", "hold", "top cells"]
        rows = []
        for (row_corner, instance), flops in arrivals.items():
            if row_corner != corner:
                continue
            for lane in range(LANES):
                for edge in EDGES:
                    record = flops[(lane, edge)]
                    rise, fall = mismatches(record)
                    row = [instance or "-", lane, edge, f"{record['clock']:.1f}", f"{record['data_rise']:.1f}",
                           f"{record['data_fall']:.1f}", f"{rise:+.1f}", f"{fall:+.1f}"]
                    if traced:
                        row += [format_slack(record["setup"]), format_slack(record["hold"]),
                                top_cells(record["lane_cells"])]
                    rows.append(row)
        lines += rst_table(header, rows)
        lines.append("")
    if misses:
        lines += [f"* MISS {miss}" for miss in misses]
        lines.append("")
    lines.append("Result: " + ("FAIL" if misses else "PASS"))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# the worst lane of each port and corner, with its flop's figures
def write_worst(path, arrivals, results, traced):
    header = ["port", "corner", "lane", "edge", "clock", "data r", "data f", "mismatch", "insertion", "skew"]
    if traced:
        header += ["setup", "hold"]
    rows = []
    for key, figures in results.items():
        value, lane, edge = figures["worst"]
        record = arrivals[key][(lane, edge)]
        row = [key[1] or "-", key[0], lane, edge, f"{record['clock']:.1f}", f"{record['data_rise']:.1f}",
               f"{record['data_fall']:.1f}", f"{value:+.1f}", f"{figures['insertion']:.1f}", f"{figures['skew']:.1f}"]
        if traced:
            row += [format_slack(record["setup"]), format_slack(record["hold"])]
        rows.append(row)
    with open(path, "w") as stream:
        stream.write("\n".join(rst_table(header, rows)) + "\n")


def main(arguments):
    table = None
    worst = None
    need_slack = False
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--slack":
            need_slack = True
        elif option in ("--table", "--worst") and arguments:
            if option == "--table":
                table = arguments.pop(0)
            else:
                worst = arguments.pop(0)
        else:
            print(USAGE, file=sys.stderr)
            return 1
    if not arguments or any("=" not in argument for argument in arguments):
        print(USAGE, file=sys.stderr)
        return 1
    misses = []
    arrivals = {}
    results = {}
    kinds = set()
    for argument in arguments:
        corner, path = argument.split("=", 1)
        try:
            traced, flops = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"capture report: {error}", file=sys.stderr)
            return 1
        if need_slack and not traced:
            print(f"capture report: {path} has no slacks or lane tracing", file=sys.stderr)
            return 1
        kinds.add(traced)
        found, figures = judge(corner, flops, traced)
        misses += found
        corner, _, instance = corner.partition("/")
        arrivals[(corner, instance)] = flops
        results[(corner, instance)] = figures
    if len(kinds) > 1:
        print("capture report: some arrivals have slacks and lane tracing and some not", file=sys.stderr)
        return 1
    traced = kinds.pop()
    for miss in misses:
        print(f"MISS {miss}")
    if table:
        write_table(table, arrivals, results, misses, traced)
        print(f"capture table: {table}")
    if worst:
        write_worst(worst, arrivals, results, traced)
        print(f"worst lanes: {worst}")
    print("capture: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
