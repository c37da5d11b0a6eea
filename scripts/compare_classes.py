#!/usr/bin/env python3
"""Compare the worst slack of each path class between two layouts, from path_classes.tcl reports."""
import argparse
import re
import sys

LINE = re.compile(r"^CLASS (.+?)\s+(-?\d+\.\d+)  (\S+) -> (\S+)$")


def read(path):
    classes = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_classes: ERROR {error}")
    for line in text:
        if line.startswith("CLASS "):
            match = LINE.match(line)
            if not match:
                sys.exit(f"compare_classes: ERROR unparsed line in {path}: {line}")
            classes[match.group(1).strip()] = float(match.group(2))
        elif "ERROR" in line or line.startswith("Error"):
            sys.exit(f"compare_classes: ERROR {path} reports: {line}")
    if not classes:
        sys.exit(f"compare_classes: ERROR no class in {path}")
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--changed", action="append", default=[],
                        help="a class that the change may move (a substring of its name)")
    parser.add_argument("--report", action="store_true",
                        help="list both layouts' slacks by class with no verdict, as for a new layout")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    if args.report:
        for name in sorted(set(before) | set(after)):
            first = f"{before[name]:+8.3f}" if name in before else "       -"
            second = f"{after[name]:+8.3f}" if name in after else "       -"
            moved = f"{after[name] - before[name]:+7.3f}" if name in before and name in after else "      -"
            print(f"     {name:46} {first} {second} {moved}")
        print("compare_classes: report only; '-' marks a class without a path among the reported endpoints")
        return 0
    misses = 0
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            print(f"FAIL {name}: only in {'the first' if name in before else 'the second'} report")
            misses += 1
            continue
        moved = after[name] - before[name]
        free = any(part in name for part in args.changed)
        verdict = "free" if free else ("pass" if abs(moved) <= args.tolerance else "FAIL")
        if verdict == "FAIL":
            misses += 1
        print(f"{verdict:4} {name:46} {before[name]:+8.3f} {after[name]:+8.3f} {moved:+7.3f}")
    if misses:
        print(f"compare_classes: FAIL {misses} classes moved by more than {args.tolerance} ns or are missing")
        return 1
    print(f"compare_classes: all classes within {args.tolerance} ns but those the change may move")
    return 0


if __name__ == "__main__":
    sys.exit(main())
