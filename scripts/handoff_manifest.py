#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file with its checksum, and the run
and commit that made it."""

import argparse
import hashlib
import os
import subprocess
import sys

COLUMNS = ["level", "view", "corner", "file", "bytes", "sha256", "made_by", "run", "commit", "source"]
# tracked folders whose changes would reach a file that make handoff writes
HANDOFF_INPUTS = ["scripts", "tools", "mk", "constraints", "flow"]


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flat_inputs(paths):
    inputs = []
    for path in paths:
        with open(path) as stream:
            fields = dict(line.rstrip("\n").split(" ", 1) for line in stream if " " in line)
        for key in ("corner", "top_netlist", "top_spef", "port_netlist", "port_spef"):
            if key not in fields:
                raise ValueError(f"{path}: no {key}")
        inputs.append(f"{fields['corner']}: {fields['top_netlist']} {fields['top_spef']} "
                      f"{fields['port_netlist']} {fields['port_spef']}")
    return "; ".join(inputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN@COMMIT")
    parser.add_argument("--flat", action="append", default=[], metavar="SUMMARY")
    parser.add_argument("entries", nargs="+", metavar="LEVEL:VIEW:CORNER:SOURCE:MAKER[:NAME]:COPY")
    options = parser.parse_args()

    runs = {}
    for argument in options.run:
        level, _, value = argument.partition("=")
        run, _, commit = value.partition("@")
        if not run or not commit:
            print(f"manifest: {argument} names no RUN@COMMIT", file=sys.stderr)
            return 1
        runs[level] = (run, git("rev-parse", "--short", commit))
    head = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no", "--", *HANDOFF_INPUTS):
        head += " with uncommitted changes"
    try:
        flat = flat_inputs(options.flat)
    except (OSError, ValueError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    rows = []
    root = os.path.dirname(os.path.abspath(options.out))
    for entry in options.entries:
        fields = entry.split(":")
        if len(fields) not in (6, 7):
            print(f"manifest: cannot read the entry {entry}", file=sys.stderr)
            return 1
        level, view, corner, source, maker = fields[:5]
        copy = fields[-1]
        if not os.path.isfile(copy):
            print(f"manifest: no {copy}", file=sys.stderr)
            return 1
        if maker == "layout":
            if level not in runs:
                print(f"manifest: no run named for the layout of {level}", file=sys.stderr)
                return 1
            run, commit = runs[level]
        elif maker == "handoff":
            run, commit = "make handoff", head
        elif maker == "flat":
            run, commit = "make capture-top", head
            source = f"{source} from the flat sessions on {flat}"
        elif maker == "source":
            run, commit = "-", head
        else:
            print(f"manifest: unknown maker {maker} in {entry}", file=sys.stderr)
            return 1
        rows.append([level if level != "capture" else "lsc_top", view, corner,
                     os.path.relpath(os.path.abspath(copy), root), str(os.path.getsize(copy)),
                     checksum(copy), maker, run, commit, source])

    with open(options.out, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
