#!/usr/bin/env python3
"""Compare two Liberty views of the block by port group: the clock-to-output delay of each output
and the setup and hold of each input, at the tables' first entry (least slew and load)."""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(')
VALUE = re.compile(r'values\("\s*(-?[\d.]+)')


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_views: ERROR {error}")
    arcs = {}
    pin = kind = table = None
    for line in lines:
        if match := PIN.match(line):
            pin, kind, table = match.group(1), None, None
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        elif table and (match := VALUE.search(line)):
            if pin is None or kind is None:
                sys.exit(f"compare_views: ERROR a table outside a pin's timing group in {path}")
            group = "output delay" if kind.startswith("rising_edge") or kind.startswith("falling_edge") else kind
            key = (re.sub(r"\[\d+\]", "[*]", pin), group)
            arcs.setdefault(key, {}).setdefault(pin, []).append(float(match.group(1)))
            table = None
    if not arcs:
        sys.exit(f"compare_views: ERROR no timing arcs in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    print(f"{'port':16} {'arc':16} {'before':>9} {'after':>9} {'largest change':>15}")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            print(f"{key[0]:16} {key[1]:16} only in {'the first' if key in before else 'the second'} view")
            continue
        worst_before = max(max(values) for values in before[key].values())
        worst_after = max(max(values) for values in after[key].values())
        shared = set(before[key]) & set(after[key])
        change = max((abs(max(after[key][pin]) - max(before[key][pin])) for pin in shared), default=0.0)
        print(f"{key[0]:16} {key[1]:16} {worst_before:9.3f} {worst_after:9.3f} {change:15.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
