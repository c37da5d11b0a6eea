#!/usr/bin/env python3
"""Checks the hand-off views against the layout they were written from.

    scripts/check_views.py VIEWS_DIR DEF

LEF: the macro size equals the DEF's die; every port of the pin file is a LEF pin on the
layer the file gives, with its shape's centre within 0.005 um of the file's position, and the
LEF has no other signal pin; VDD and VSS are supply pins on met5; met1 to met4 are obstructed
over the whole die.
Liberty: each model of each mode and corner has one pin for every port of the pin file, and
for a sample of each interface's ports (first, middle and last of every group) a setup and a
hold arc on an input, a clock-to-output arc on an output.
Prints one line a check and ends with check_views: PASS, FAIL (exit 1) or ERROR (exit 2).
"""
import csv
import re
import sys
from pathlib import Path

TOLERANCE_UM = 0.005
CLOCKS = {"clk_lane", "clk_fec", "pclk", "scan_clk"}
MODES = ("func", "shift")
# ports that the constraints leave without a full arc pair: held by case analysis, unread, or in
# func asynchronous (resets, scan_in, whose hold is false) and constant (scan_out)
UNTIMED = {"func": ("test_mode", "scan_en", "paddr[0]", "paddr[1]", "penable", "rst_n", "presetn",
                    "scan_in[", "scan_out["),
           "shift": ("test_mode", "scan_en", "paddr[0]", "paddr[1]", "penable")}
CORNERS = ("ss", "tt", "ff")


def error(message):
    print(f"check_views: ERROR {message}")
    sys.exit(2)


def read_pins(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
    error(f"{path} has no DIEAREA")


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return size, pins, obstructions


def check_lef(lef_path, pins_path, def_path, failures):
    size, lef_pins, obstructions = read_lef(lef_path)
    die = read_die(def_path)
    ports = read_pins(pins_path)
    if size is None or any(abs(a - b) > TOLERANCE_UM for a, b in zip(size, die)):
        failures.append(f"lef size {size} against the die {die}")
    print(f"lef size: {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")

    checked = 0
    for port in ports:
        name = port["port"]
        pin = lef_pins.get(name)
        if pin is None:
            failures.append(f"lef has no pin {name}")
            continue
        x, y = float(port["x_um"]), float(port["y_um"])
        found = False
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layer == port["layer"] and abs((x0 + x1) / 2 - x) <= TOLERANCE_UM \
                    and abs((y0 + y1) / 2 - y) <= TOLERANCE_UM:
                found = True
        if not found:
            failures.append(f"lef pin {name}: {pin['shapes']} against {port['layer']} at ({x}, {y})")
        checked += 1
    extra = [name for name, pin in lef_pins.items()
             if pin["use"] == "SIGNAL" and name not in {port["port"] for port in ports}]
    for name in extra:
        failures.append(f"lef pin {name} is not in the pin file")
    print(f"lef pins: {checked} of {len(ports)} ports of the pin file, {len(extra)} others")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        if pin is None or pin["use"] != use or layers != {"met5"}:
            failures.append(f"lef supply {supply}: use {pin and pin['use']}, layers {sorted(layers)}")
        else:
            print(f"lef supply {supply}: {len(pin['shapes'])} met5 straps")
    for layer in ("met1", "met2", "met3", "met4"):
        whole = (0.0, 0.0, die[0], die[1])
        boxes = obstructions.get(layer, [])
        if not any(abs(a - b) <= TOLERANCE_UM for box in boxes for a, b in [(0, 0)]) or \
                not any(all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, whole)) for box in boxes):
            failures.append(f"lef obstruction on {layer} does not cover the die")
    print(f"lef obstructions: {', '.join(sorted(obstructions))}")


def liberty_arcs(path):
    text = Path(path).read_text()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        kinds = set(re.findall(r"timing_type : (\w+);", match.group(2)))
        direction = re.search(r"direction : (\w+);", match.group(2))
        arcs[match.group(1)] = (direction.group(1) if direction else "", kinds)
    return arcs


def sample(ports, mode):
    groups = {}
    for port in ports:
        groups.setdefault(port["group"], []).append(port["port"])
    chosen = []
    for names in groups.values():
        names = [name for name in names
                 if name not in CLOCKS and not name.startswith(UNTIMED[mode])]
        if names:
            chosen += sorted({names[0], names[len(names) // 2], names[-1]}, key=names.index)
    return chosen


def check_liberty(views, ports, failures):
    for mode in MODES:
        chosen = sample(ports, mode)
        for corner in CORNERS:
            path = Path(views) / f"demod_lane.{mode}.{corner}.lib"
            if not path.exists():
                failures.append(f"no {path}")
                continue
            arcs = liberty_arcs(path)
            missing = [port["port"] for port in ports if port["port"] not in arcs]
            for name in missing:
                failures.append(f"{path.name}: no pin {name}")
            bare = []
            for name in chosen:
                direction, kinds = arcs.get(name, ("", set()))
                if direction == "input":
                    ok = any(kind.startswith(("setup", "recovery")) for kind in kinds) and \
                        any(kind.startswith(("hold", "removal")) for kind in kinds)
                else:
                    ok = any(kind.endswith("_edge") for kind in kinds)
                if not ok:
                    bare.append(name)
            for name in bare:
                failures.append(f"{path.name}: {name} has only {sorted(arcs.get(name, ('', set()))[1])}")
            print(f"liberty {mode} {corner}: {len(ports) - len(missing)} of {len(ports)} pins, "
                  f"{len(chosen) - len(bare)} of {len(chosen)} sampled ports with their arcs")


def main():
    if len(sys.argv) != 3:
        error("usage: check_views.py VIEWS_DIR DEF")
    views, def_path = sys.argv[1:]
    pins_path = Path(views) / "demod_lane.pins.csv"
    lef_path = Path(views) / "demod_lane.lef"
    for path in (pins_path, lef_path, Path(def_path)):
        if not path.exists():
            error(f"no {path}")
    failures = []
    check_lef(lef_path, pins_path, def_path, failures)
    check_liberty(views, read_pins(pins_path), failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: FAIL {len(failures)} faults")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
