#!/usr/bin/env python3
"""Checks the hand-off views against the layout they were written from.

    scripts/check_views.py VIEWS_DIR DEF
    scripts/check_views.py --signoff-sdc CONFIG MODE   the SDC files that a sign-off configuration
                                                       reads in MODE, in order, one a line

LEF: the macro size equals the DEF's die; every port of the pin file is a LEF pin on the
layer the file gives, with its shape's centre within 0.005 um of the file's position, and the
LEF has no other signal pin; VDD and VSS are supply pins on met5; met1 to met4 are obstructed
over the whole die.
Liberty: each model of each mode and corner has one pin for every port of the pin file, and
for a sample of each interface's ports (first, middle and last of every group) a setup and a
hold arc on an input, a clock-to-output arc on an output.
Liberty against flat timing: at each sampled port, the model's setup and hold constraint or
clock-to-output at the port's slew (or the 20 fF load) equals the flat path of the routed layout
within TOLERANCE_NS. SDC: every constraint of the sign-off's SDC files for the mode, read in the
order that the release's sign-off configuration lists them, equals the one of the written view. Both read the sessions' output in VIEWS_DIR/check (make check-views).
Prints one line a check and ends with check_views: PASS, FAIL (exit 1) or ERROR (exit 2).
"""
import bisect
import csv
import json
import re
import sys
import tomllib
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
# A clean model came within 15 ps of flat timing (APB setup at ss), while a wrong arc (no derate,
# another corner, the wrong edge) moves it by 0.1 ns or more. 20 ps is under half of the 50 ps
# hold uncertainty that every port budget carries.
TOLERANCE_NS = 0.020
# the constraints' set_load on every output, and their derates, which the model leaves out of its
# clock-to-output arcs and keeps in its setup and hold arcs
LOAD_PF = 0.020
DERATE = {"max": 1.05, "min": 0.95}
GROUPS = {"sample": "sample input", "soft": "soft output", "apb": "APB", "test": "test"}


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
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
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


def port_directions(lef_path):
    return {name: pin.get("direction", "") for name, pin in read_lef(lef_path)[1].items()}


def liberty_arcs(path):
    text = Path(path).read_text()
    arcs = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        kinds = set(re.findall(r"timing_type : (\w+);", match.group(2)))
        direction = re.search(r"direction : (\w+);", match.group(2))
        arcs[match.group(1)] = (direction.group(1) if direction else "", kinds)
    return arcs


def sample(ports, mode, directions=None):
    groups = {}
    for port in ports:
        groups.setdefault(port["group"], []).append(port["port"])
    chosen = []
    for names in groups.values():
        names = [name for name in names
                 if name not in CLOCKS and not name.startswith(UNTIMED[mode])]
        if names:
            picked = {names[0], names[len(names) // 2], names[-1]}
            # with the directions known, one input and one output of each interface at least
            for direction in ("input", "output") if directions else ():
                if not any(directions.get(name) == direction for name in picked):
                    picked |= set([name for name in names if directions.get(name) == direction][:1])
            chosen += sorted(picked, key=names.index)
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


def liberty_models(path):
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        axes = []
        for number in ("1", "2"):
            variable = re.search(rf"variable_{number} : (\w+);", match.group(2))
            index = re.search(rf'index_{number}\("([^"]*)"\);', match.group(2))
            if variable and index:
                axes.append((variable.group(1), [float(value) for value in index.group(1).split(",")]))
        templates[match.group(1)] = axes
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        groups = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", body, re.S):
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', table.group(3))]
                tables[table.group(1)] = (templates.get(table.group(2), []), rows)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r"timing_type : (\w+);", body)
            groups.append({"related": related.group(1) if related else "",
                           "type": kind.group(1) if kind else "combinational",
                           "early": "sdf_cond" in body, "tables": tables})
        capacitance = re.search(r"\n      capacitance : ([0-9.eE+-]+);", match.group(2))
        pins[match.group(1)] = Arcs(groups)
        pins[match.group(1)].capacitance = float(capacitance.group(1)) if capacitance else 0.0
    return pins


class Arcs(list):
    capacitance = 0.0


def interpolate(index, value):
    at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return at, (value - index[at]) / (index[at + 1] - index[at])


def look_up(table, point):
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        axes = [(None, [0.0, 1.0])] + axes
        rows = [rows[0], rows[0]]
    (first, index_1), (second, index_2) = axes
    i, u = interpolate(index_1, point.get(first, 0.0))
    j, v = interpolate(index_2, point[second])
    return ((1 - u) * ((1 - v) * rows[i][j] + v * rows[i][j + 1]) +
            u * ((1 - v) * rows[i + 1][j] + v * rows[i + 1][j + 1]))


def flat_values(record):
    """Constraint or clock-to-output of each path of one report, by related clock pin, in ns."""
    values = []
    for check in record["report"].get("checks", []):
        source = check.get("source_path") or []
        if not source:
            continue
        if record["delay"] == "max" and check.get("path_type") not in (None, "max"):
            continue
        if source[0]["pin"] == record["port"]:
            target = check.get("target_clock_path") or []
            if not target:
                continue
            data = check["data_arrival_time"] - source[0]["arrival"]
            latency = target[-1]["arrival"] - target[0]["arrival"]
            # the report gives a hold check's margin with the sign of its required time
            # (latency - margin + uncertainty), as the report's own required time shows
            if record["delay"] == "max":
                value = data + check["margin"] - latency - check["crpr"]
            else:
                value = latency - check["margin"] - data - check["crpr"]
            values.append((target[0]["pin"], value * 1e9,
                           {"constrained_pin_transition": source[0]["slew"] * 1e9,
                            "related_pin_transition": target[0]["slew"] * 1e9}))
        elif source[-1]["pin"] == record["port"]:
            clock = check.get("source_clock_path") or []
            if not clock:
                continue
            values.append((clock[0]["pin"], (check["data_arrival_time"] - clock[0]["arrival"]) * 1e9,
                           {"input_net_transition": clock[0]["slew"] * 1e9}))
    return values


def model_value(groups, clock, direction, record, point):
    edge = record["edge"]
    if direction == "input":
        kinds = ("setup_rising", "recovery_rising") if record["delay"] == "max" else \
            ("hold_rising", "removal_rising")
        table = f"{edge}_constraint"
        found = [group for group in groups if group["related"] == clock and group["type"] in kinds]
    else:
        table = f"cell_{edge}"
        found = [group for group in groups if group["related"] == clock and
                 group["type"] == "rising_edge" and group["early"] == (record["delay"] == "min")]
    found = [group for group in found if table in group["tables"]]
    if not found:
        return None
    if direction == "input":
        return look_up(found[0]["tables"][table], point)
    # the load axis counts the pin's own capacitance, and the chip derates the arc as a cell delay
    point = dict(point, total_output_net_capacitance=LOAD_PF + groups.capacitance)
    return look_up(found[0]["tables"][table], point) * DERATE[record["delay"]]


def check_flat(views, ports, failures):
    group_of = {port["port"]: port["group"] for port in ports}
    for mode in MODES:
        for corner in CORNERS:
            lib_path = Path(views) / f"demod_lane.{mode}.{corner}.lib"
            flat_path = Path(views) / "check" / f"flat.{mode}.{corner}.json"
            if not lib_path.exists() or not flat_path.exists():
                failures.append(f"no {lib_path.name} or {flat_path}")
                continue
            pins = liberty_models(lib_path)
            worst = {}
            compared = 0
            for record in json.loads(flat_path.read_text()):
                name = record["port"]
                direction = "input" if name in pins and any(
                    group["type"].endswith(("_rising", "_falling")) and "edge" not in group["type"]
                    for group in pins[name]) else "output"
                by_clock = {}
                for clock, value, point in flat_values(record):
                    if clock not in by_clock or value > by_clock[clock][0] and record["delay"] == "max" \
                            or value > by_clock[clock][0] and direction == "input" \
                            or value < by_clock[clock][0] and direction == "output" and record["delay"] == "min":
                        by_clock[clock] = (value, point)
                if not by_clock:
                    failures.append(f"{flat_path.name}: no flat path {record['edge']} "
                                    f"{record['delay']} at {name}")
                    continue
                for clock, (value, point) in by_clock.items():
                    model = model_value(pins.get(name, []), clock, direction, record, point)
                    if model is None:
                        failures.append(f"{lib_path.name}: {name} has no {record['delay']} "
                                        f"{record['edge']} arc to {clock}")
                        continue
                    compared += 1
                    difference = model - value
                    group = group_of.get(name, "")
                    if abs(difference) > abs(worst.get(group, (0.0,))[0]):
                        worst[group] = (difference, name, record["edge"], record["delay"])
                    if abs(difference) > TOLERANCE_NS:
                        failures.append(f"{lib_path.name}: {name} {record['edge']} {record['delay']} "
                                        f"to {clock}: model {model:.4f} ns, flat {value:.4f} ns")
            figures = ", ".join(f"{GROUPS.get(group, group)} {difference:+.4f} ({name} {edge} {delay})"
                                for group, (difference, name, edge, delay) in sorted(worst.items()))
            print(f"liberty against flat {mode} {corner}: {compared} arcs, largest model minus flat "
                  f"in ns: {figures}")


VALUE_FLAGS = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-from", "-to", "-through",
               "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through",
               "-lib_cell", "-pin", "-from_pin", "-input_transition_rise", "-input_transition_fall",
               "-group", "-comment", "-source", "-master_clock", "-divide_by", "-multiply_by"}


def read_trace(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        command, *words = line.split("\t")
        flags, options, values = set(), {}, []
        position = 0
        while position < len(words):
            word = words[position]
            value_flag = word in VALUE_FLAGS and not (command == "set_timing_derate" and word == "-clock")
            if word.startswith("-") and not re.fullmatch(r"-[0-9.eE+-]+", word):
                if value_flag:
                    options.setdefault(word, []).extend(words[position + 1].split())
                    position += 1
                else:
                    flags.add(word)
            else:
                values.append(word)
            position += 1
        add_facts(facts, command, flags, options, values)
    return facts


def either(flags, first, second):
    chosen = [flag[1:] for flag in (first, second) if flag in flags]
    return chosen or [first[1:], second[1:]]


def add_facts(facts, command, flags, options, values):
    # objects last, after the value where the command takes one
    bare = command in ("create_clock", "set_propagated_clock", "set_driving_cell", "set_false_path")
    objects = values[-1].split() if values and (bare or len(values) > 1) else []
    if command == "create_clock":
        period = float(options["-period"][0])
        waveform = tuple(float(value) for value in options.get("-waveform", [0, period / 2]))
        name = "clock:" + options["-name"][0].split(":")[-1] if "-name" in options else \
            "clock:" + objects[0].split(":")[-1]
        facts[("clock", name)] = (period, waveform, tuple(sorted(objects)))
    elif command == "set_clock_uncertainty":
        for kind in either(flags, "-setup", "-hold"):
            for item in objects:
                facts[("uncertainty", kind, item)] = float(values[0])
    elif command == "set_propagated_clock":
        for item in objects:
            facts[("propagated clock", item)] = True
    elif command == "set_case_analysis":
        for item in objects:
            facts[("case analysis", item)] = values[0]
    elif command in ("set_input_delay", "set_output_delay"):
        reference = options.get("-reference_pin", ["none"])[0]
        for item in objects:
            for edge in either(flags, "-rise", "-fall"):
                for delay in either(flags, "-max", "-min"):
                    key = (command[4:].replace("_", " "), item, edge, delay,
                           options.get("-clock", ["none"])[0], "-clock_fall" in flags)
                    facts[key] = (float(values[0]), reference)
    elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
        starts = [item for flag in ("-from", "-rise_from", "-fall_from") for item in options.get(flag, [])]
        ends = [item for flag in ("-to", "-rise_to", "-fall_to") for item in options.get(flag, [])]
        through = tuple(sorted(item for flag in ("-through", "-rise_through", "-fall_through")
                               for item in options.get(flag, [])))
        kinds = either(flags, "-setup", "-hold") if command != "set_max_delay" and \
            command != "set_min_delay" else [command[4:7]]
        for start in starts or ["*"]:
            for end in ends or ["*"]:
                for kind in kinds:
                    key = (command[4:].replace("_", " "), kind, start, end, through)
                    facts[key] = (float(values[0]) if values else None, "-ignore_clock_latency" in flags)
    elif command in ("set_max_transition", "set_load", "set_input_transition"):
        for item in objects:
            facts[(command[4:].replace("_", " "), item, "-wire_load" in flags)] = float(values[0])
    elif command == "set_driving_cell":
        for item in objects:
            facts[("driving cell", item)] = (options["-lib_cell"][0], options.get("-pin", [""])[0],
                                              float(options.get("-input_transition_rise", [0])[0]),
                                              float(options.get("-input_transition_fall", [0])[0]))
    elif command == "set_timing_derate":
        kinds = [flag[1:] for flag in ("-cell_delay", "-net_delay", "-cell_check") if flag in flags] or \
            ["cell_delay", "net_delay"]
        for early in either(flags, "-early", "-late"):
            for kind in kinds:
                for item in objects or ["design"]:
                    facts[("derate", early, kind, item)] = float(values[0])
    else:
        facts[(command, tuple(sorted(flags)), tuple(sorted((k, tuple(v)) for k, v in options.items())),
               tuple(values))] = True


def check_constraints(views, failures):
    for mode in MODES:
        for corner in CORNERS:
            paths = [Path(views) / "check" / f"{side}.{mode}.{corner}.sdc.txt" for side in ("signoff", "view")]
            if not all(path.exists() for path in paths):
                failures.append(f"no {paths[0]} or {paths[1]}")
                continue
            signoff, view = (read_trace(path) for path in paths)
            counts = {}
            bad = 0
            for key in sorted(set(signoff) | set(view), key=str):
                counts[key[0]] = counts.get(key[0], 0) + 1
                if signoff.get(key) != view.get(key):
                    bad += 1
                    failures.append(f"demod_lane.{mode}.{corner}.sdc: {' '.join(map(str, key))}: "
                                    f"sign-off {signoff.get(key)}, view {view.get(key)}")
            figures = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
            print(f"sdc {mode} {corner}: {sum(counts.values()) - bad} of {sum(counts.values())} "
                  f"constraints equal ({figures})")


def signoff_sdc(config, mode, root=Path.cwd()):
    """The mode's SDC list of a sign-off configuration, with those of the files it includes; a
    configuration or an included file that can't be read, a mode defined twice or none, or a
    listed file that does not exist is an error."""
    found = []

    def read(name, seen):
        path = root / name
        if name in seen:
            error(f"{config}: {name} includes itself")
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as failure:
            error(f"{config}: can't read {name}: {failure}")
        for included in data.get("include", []):
            read(included, seen | {name})
        for entry in data.get("mode", []):
            if entry.get("name") == mode:
                found.append((name, entry.get("sdc")))

    read(config, set())
    if len(found) != 1:
        error(f"{config}: mode {mode} is defined {len(found)} times ({', '.join(n for n, _ in found)})")
    name, files = found[0]
    if not isinstance(files, list) or not files or not all(isinstance(f, str) for f in files):
        error(f"{name}: mode {mode} has no list of SDC files")
    paths = [root / f for f in files]
    for path in paths:
        if not path.is_file():
            error(f"{name}: mode {mode} lists {path}, which does not exist")
    return paths


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--signoff-sdc":
        print("\n".join(str(path) for path in signoff_sdc(sys.argv[2], sys.argv[3])))
        return
    if len(sys.argv) == 4 and sys.argv[1] == "--sample":
        print(" ".join(sample(read_pins(Path(sys.argv[3]) / "demod_lane.pins.csv"), sys.argv[2],
                              port_directions(Path(sys.argv[3]) / "demod_lane.lef"))))
        return
    if len(sys.argv) != 3:
        error("usage: check_views.py VIEWS_DIR DEF, check_views.py --sample MODE VIEWS_DIR or "
              "check_views.py --signoff-sdc CONFIG MODE")
    views, def_path = sys.argv[1:]
    pins_path = Path(views) / "demod_lane.pins.csv"
    lef_path = Path(views) / "demod_lane.lef"
    for path in (pins_path, lef_path, Path(def_path)):
        if not path.exists():
            error(f"no {path}")
    failures = []
    check_lef(lef_path, pins_path, def_path, failures)
    check_liberty(views, read_pins(pins_path), failures)
    check_flat(views, read_pins(pins_path), failures)
    check_constraints(views, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: FAIL {len(failures)} faults")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
