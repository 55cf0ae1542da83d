#!/usr/bin/env python3
"""Clock insertion and skew across the hierarchy, from the sinks of a flat timing session."""

import re
import statistics
import sys

USAGE = "usage: clock_report.py [--out REPORT] CORNER=SESSION_DIR ..."
COLUMNS = ["clock", "level", "kind", "pin", "arrival_ps"]
KINDS = {"register", "capture", "macro", "clock_source"}

# clk_core skew limits of the specification, in ps, at every corner
PARTITION_SKEW_LIMIT = 60.0
HIERARCHY_SKEW_LIMIT = 120.0

# Insertion that the trees are built to, as a mean over the sinks at SS,
# each within 3% of its value
INSERTION_AIMS = {"clk_core": 650.0, "clk_csr": 765.0}
INSERTION_TOLERANCE = 0.03
AIM_CORNER = "SS"


def read_sinks(path):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
    sinks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[2] not in KINDS:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        sinks.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    return sinks


def read_partition_count(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "partitions":
                return int(words[1])
    raise ValueError(f"{path}: no partition count")


# setup skew of each clock as the timer gives it
def read_timer_skew(path):
    skews = {}
    clock = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^Clock (\S+)$", line.strip())
            if match:
                clock = match.group(1)
                continue
            match = re.match(r"^(-?[\d.]+) setup skew$", line.strip())
            if match and clock:
                skews[clock] = float(match.group(1))
    return skews


def spread(values):
    if not values:
        return None
    return len(values), statistics.fmean(values), min(values), max(values), max(values) - min(values)


def row(name, values, limit=None, aim=None):
    figures = spread(values)
    if figures is None:
        return f"{name:<34} {0:>6}"
    count, mean, low, high, skew = figures
    text = f"{name:<34} {count:>6} {mean:>8.1f} {low:>8.1f} {high:>8.1f} {skew:>8.1f}"
    if limit is not None:
        text += f"  limit {limit:.0f}"
    if aim is not None:
        text += f"  aim {aim:.0f} +/-{aim * INSERTION_TOLERANCE:.1f}, {mean - aim:+.1f}"
    return text


def insertion_miss(corner, clock, values):
    aim = INSERTION_AIMS[clock]
    if corner != AIM_CORNER or not values:
        return []
    mean = statistics.mean(values)
    if abs(mean - aim) > aim * INSERTION_TOLERANCE:
        return [f"{corner} {clock} insertion {mean:.1f} ps is outside {aim:.0f} +/-{aim * INSERTION_TOLERANCE:.1f} ps"]
    return []


def judge(corner, folder, lines):
    misses = []
    sinks = read_sinks(f"{folder}/clock_sinks.tsv")
    partitions = read_partition_count(f"{folder}/summary.txt")
    timer = read_timer_skew(f"{folder}/clock_skew.rpt")

    def arrivals(clock, level=None, kinds=("register",)):
        return [arrival for name, where, kind, _, arrival in sinks
                if name == clock and kind in kinds and (level is None or where == level)]

    levels = sorted({level for _, level, _, _, _ in sinks if level != "top"}, key=lambda name: (len(name), name))
    lines.append(f"corner {corner}")
    lines.append(f"{'sinks':<34} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>8}")

    # clk_core, each partition and the whole hierarchy
    if len(levels) != partitions:
        misses.append(f"{corner}: sinks in {len(levels)} partitions, not {partitions}")
    for level in levels:
        values = arrivals("clk_core", level)
        lines.append(row(f"clk_core {level}", values, PARTITION_SKEW_LIMIT))
        if not values:
            misses.append(f"{corner}: no clk_core registers in {level}")
        elif max(values) - min(values) > PARTITION_SKEW_LIMIT:
            misses.append(f"{corner} clk_core skew in {level} {max(values) - min(values):.1f} ps")
    top = arrivals("clk_core", "top")
    lines.append(row("clk_core top", top))
    hierarchy = arrivals("clk_core")
    aim = INSERTION_AIMS["clk_core"] if corner == AIM_CORNER else None
    lines.append(row("clk_core hierarchy", hierarchy, HIERARCHY_SKEW_LIMIT, aim))
    if not top or not hierarchy:
        misses.append(f"{corner}: no clk_core registers at the top")
    elif max(hierarchy) - min(hierarchy) > HIERARCHY_SKEW_LIMIT:
        misses.append(f"{corner} clk_core skew across the hierarchy {max(hierarchy) - min(hierarchy):.1f} ps")
    misses += insertion_miss(corner, "clk_core", hierarchy)
    lines.append(row("clk_core macros", arrivals("clk_core", kinds=("macro",))))
    lines.append(row("clk_core clock sources", arrivals("clk_core", kinds=("clock_source",))))

    # clk_csr and clk_host, top only
    aim = INSERTION_AIMS["clk_csr"] if corner == AIM_CORNER else None
    values = arrivals("clk_csr")
    lines.append(row("clk_csr", values, aim=aim))
    if not values:
        misses.append(f"{corner}: no clk_csr registers")
    misses += insertion_miss(corner, "clk_csr", values)
    lines.append(row("clk_host", arrivals("clk_host")))

    # rx clocks, with each port's capture flops apart
    for level in levels:
        clock = "rx%s_clk" % re.search(r"(\d+)$", level).group(1)
        lines.append(row(f"{clock} {level}", arrivals(clock, level)))
        lines.append(row(f"{clock} {level} capture", arrivals(clock, level, ("capture",))))

    lines.append("timer's setup skew (ps, with uncertainty): " +
                 ", ".join(f"{clock} {skew:.1f}" for clock, skew in sorted(timer.items())))
    if "clk_core" not in timer:
        misses.append(f"{corner}: no timer's skew for clk_core")
    lines.append("")
    return misses


def main(arguments):
    out = None
    if arguments[:1] == ["--out"] and len(arguments) > 1:
        out = arguments[1]
        arguments = arguments[2:]
    if not arguments or any(not re.match(r"^(SS|FF)=.+", argument) for argument in arguments):
        print(USAGE, file=sys.stderr)
        return 1
    lines = ["Rising-edge arrival in ps at each register clock pin, midway between early and late.",
             "Macros and clock sources (gates, dividers) are listed apart and left out of the skew.", ""]
    misses = []
    for argument in arguments:
        corner, folder = argument.split("=", 1)
        try:
            misses += judge(corner, folder, lines)
        except (OSError, ValueError, AttributeError) as error:
            misses.append(f"{corner}: cannot be judged: {error}")
    for miss in misses:
        lines.append(f"MISS {miss}")
    lines.append("clock report: " + ("FAIL" if misses else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
