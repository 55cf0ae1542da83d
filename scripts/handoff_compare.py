#!/usr/bin/env python3
"""Comparison of the top's timing view with flat timing on boundary paths."""

import re
import sys

USAGE = ("usage: handoff_compare.py wrapper NETLIST TOP WRAPPER.v\n"
         "       handoff_compare.py table CORNER FLAT.tsv VIEW.tsv OUT.rst")


# a module with the top's ports around one instance of its timing view
def wrapper(netlist, top, out):
    declarations = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                inside = re.match(rf"module\s+{re.escape(top)}\b", text) is not None
                continue
            if text.startswith("endmodule"):
                break
            match = re.match(r"(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(.*);", text)
            if match:
                for name in match.group(3).split(","):
                    declarations.append((match.group(1), match.group(2) or "", name.strip()))
    if not declarations:
        raise ValueError(f"{netlist}: no ports of module {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_view ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_slacks(path):
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines or lines[0] != ["pin", "setup_slack_ps", "hold_slack_ps"]:
        raise ValueError(f"{path}: not a slack table")
    return {fields[0]: (float(fields[1]), float(fields[2])) for fields in lines[1:]}


def table(corner, flat_path, view_path, out):
    flat = read_slacks(flat_path)
    view = read_slacks(view_path)
    if set(flat) != set(view):
        raise ValueError(f"the two sessions timed different pins: {' '.join(sorted(set(flat) ^ set(view)))}")
    header = ["pin", "setup flat", "setup view", "difference", "hold flat", "hold view", "difference"]
    rows = []
    for pin in flat:
        (setup_flat, hold_flat), (setup_view, hold_view) = flat[pin], view[pin]
        rows.append([pin, f"{setup_flat:+.1f}", f"{setup_view:+.1f}", f"{setup_view - setup_flat:+.1f}",
                     f"{hold_flat:+.1f}", f"{hold_view:+.1f}", f"{hold_view - hold_flat:+.1f}"])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Boundary slacks at {corner} (ps), flat against the top's timing view", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main(arguments):
    try:
        if arguments[:1] == ["wrapper"] and len(arguments) == 4:
            wrapper(*arguments[1:])
        elif arguments[:1] == ["table"] and len(arguments) == 5:
            table(*arguments[1:])
        else:
            print(USAGE, file=sys.stderr)
            return 1
    except (OSError, ValueError) as error:
        print(f"compare: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
