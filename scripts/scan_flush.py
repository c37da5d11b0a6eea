#!/usr/bin/env python3
# usage: scripts/scan_flush.py NETLIST [--work DIR] [--fault cut|enable] [--fault-chain N]

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 16
TOP = "demod_lane"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIB = os.path.join(PDK_REF, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
CELL_MODELS = os.path.join(PDK_REF, "sky130_fd_sc_hd", "verilog")
SRAM_LIBS = [os.path.join(PDK_REF, "sky130_sram_macros", "lib", f"{name}_TT_1p8V_25C.lib")
             for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
SRAM_MODELS = os.path.join(ROOT, "tb", "models")


# the test can't run
class TestError(Exception):
    pass


# a chain broken or malformed in the netlist
class ChainError(Exception):
    pass


# liberty views

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = None

    @property
    def inputs(self):
        return [p for p, d in self.direction.items() if d == "input"]

    @property
    def outputs(self):
        return [p for p, d in self.direction.items() if d == "output"]

    def is_scan_flop(self):
        return self.sequential == "ff" and "SCD" in self.direction and "SCE" in self.direction

    def is_latch(self):
        return self.sequential == "latch" and "D" in self.direction

    def passes(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.function.get(self.outputs[0], ""))
        if function == self.inputs[0]:
            return "buffer"
        if function in ("!" + self.inputs[0], self.inputs[0] + "'"):
            return "inverter"
        return None


def read_liberty(path, cells):
    if not os.path.exists(path):
        raise TestError(f"no Liberty file {path}")
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            elif cell is not None and depth == 2:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)', stripped)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    pin_depth = depth + 1
                elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                    cell.sequential = "ff"
                elif re.match(r"latch\s*\(", stripped):
                    cell.sequential = "latch"
                elif re.match(r"clock_gating_integrated_cell", stripped):
                    cell.sequential = "clock_gate"
            elif cell is not None and pin is not None and depth == pin_depth:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    cell.direction.setdefault(pin, match.group(1))
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell.function[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def evaluate(function, values):
    expression = function
    for name in sorted(values, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(name)}\b", str(values[name]), expression)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    return int(bool(eval(expression, {"__builtins__": {}})))


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise TestError(f"no netlist {path}")
        self.path = path
        self.ports = []                  # (name, direction, msb, lsb or None)
        self.instances = {}              # name -> (cell type, {pin: [nets]})
        self.alias = {}
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self._parse(tokens)

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, tokens):
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == TOP):
            position += 1
        if position >= len(tokens):
            raise TestError(f"{self.path} has no module {TOP}")
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            statement = []
            while tokens[position] != ";" and tokens[position] != "endmodule":
                statement.append(tokens[position])
                position += 1
            if tokens[position] == "endmodule":
                break
            position += 1
            self._statement(statement)

    # nets of a connection, most significant first
    def _net_expression(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            name = self._name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                name = f"{name}[{''.join(tokens[position + 2:close])}]"
                position = close + 1
            else:
                position += 1
            nets.append(name)
        return nets

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            msb = lsb = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[close + 1:]
            for name in rest:
                if name != ",":
                    self.ports.append((self._name(name), head, msb, lsb))
        elif head in ("wire", "supply0", "supply1", "tri"):
            return
        elif head == "assign":
            equal = tokens.index("=")
            left = self._net_expression(tokens[1:equal])
            right = self._net_expression(tokens[equal + 1:])
            for a, b in zip(left, right):
                self.alias[a] = b
        else:
            cell, name = head, self._name(tokens[1])
            if tokens[2] != "(":
                raise TestError(f"can't read the statement of {name} ({cell}) in {self.path}")
            pins = {}
            position = 3
            while position < len(tokens):
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    pins[pin] = self._net_expression(tokens[start:position])
                position += 1
            self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# drivers and loads by net
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        missing = set()
        for name, (cell_type, pins) in netlist.instances.items():
            cell = cells.get(cell_type)
            if cell is None:
                missing.add(cell_type)
                continue
            for pin, nets in pins.items():
                direction = cell.direction.get(pin)
                for net in nets:
                    if re.match(r"\d+'", net):
                        continue
                    net = netlist.resolve(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
        if missing:
            raise TestError(f"cells with no Liberty view: {sorted(missing)[:5]}")

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or re.match(r"\d+'", nets[0]):
            return None
        return self.netlist.resolve(nets[0])

    def back_through_buffers(self, net):
        parity = 0
        for _ in range(64):
            if net not in self.driver:
                return None, net, parity
            instance, pin = self.driver[net]
            kind = self.cell(instance).passes()
            if kind is None:
                return (instance, pin), net, parity
            parity ^= kind == "inverter"
            net = self.net(instance, self.cell(instance).inputs[0])
            if net is None:
                return None, None, parity
        raise ChainError(f"over 64 buffers in a row behind {net}")

    # scan inputs reached through buffers and inverters
    def forward_targets(self, net, stop):
        found = []
        front = [(net, 0)]
        seen = set()
        while front:
            net, parity = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if (instance, pin) == stop:
                    found.append(("end", instance, parity))
                elif cell.is_scan_flop() and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif cell.is_latch() and pin == "D":
                    found.append(("latch", instance, parity))
                else:
                    kind = cell.passes()
                    if kind is not None:
                        out = self.net(instance, cell.outputs[0])
                        if out is not None:
                            front.append((out, parity ^ (kind == "inverter")))
        return found


def port_bit(netlist, name, bit):
    for port, _, msb, lsb in netlist.ports:
        if port == name:
            return f"{name}[{bit}]" if msb is not None else name
    raise TestError(f"the netlist has no port {name}")


# chain end at the test_mode gate
def chain_end(design, chain):
    netlist = design.netlist
    out_net = netlist.resolve(port_bit(netlist, "scan_out", chain))
    test_net = netlist.resolve(port_bit(netlist, "test_mode", 0))
    driver, _, parity = design.back_through_buffers(out_net)
    if driver is None:
        raise ChainError(f"scan_out[{chain}] has no driver")
    instance, out_pin = driver
    cell = design.cell(instance)
    if cell.sequential or len(cell.inputs) != 2:
        return (instance, out_pin, "source"), parity
    gate_inputs = {}
    for pin in cell.inputs:
        _, source, _ = design.back_through_buffers(design.net(instance, pin))
        gate_inputs[pin] = source
    tests = [pin for pin, source in gate_inputs.items() if source == test_net]
    if len(tests) != 1:
        raise ChainError(f"scan_out[{chain}] is driven by {instance} ({cell.name}), not gated by test_mode")
    data = [pin for pin in cell.inputs if pin != tests[0]][0]
    function = cell.function[cell.outputs[0]]
    passed = [evaluate(function, {tests[0]: 1, data: value}) for value in (0, 1)]
    if passed[0] == passed[1]:
        raise ChainError(f"scan_out[{chain}] is constant with test_mode at 1")
    return (instance, data, "gate"), parity ^ passed[0]


def trace_chain(design, chain):
    netlist = design.netlist
    (end_instance, end_pin, end_kind), end_parity = chain_end(design, chain)
    if end_kind == "source":
        end_net = design.net(end_instance, end_pin)
    net = netlist.resolve(port_bit(netlist, "scan_in", chain))
    parity = 0
    members = []
    seen = set()
    while True:
        if end_kind == "source" and net == end_net:
            return members, parity ^ end_parity
        targets = design.forward_targets(net, (end_instance, end_pin))
        where = members[-1][1] if members else f"scan_in[{chain}]"
        if not targets:
            raise ChainError(f"chain {chain} is broken after {where}: its output reaches no scan input")
        if len(targets) > 1:
            names = ", ".join(t[1] for t in targets[:4])
            raise ChainError(f"chain {chain} forks after {where} into {names}")
        kind, instance, step = targets[0]
        parity ^= step
        if kind == "end":
            return members, parity ^ end_parity
        if instance in seen:
            raise ChainError(f"chain {chain} loops at {instance}")
        seen.add(instance)
        members.append((kind, instance))
        cell = design.cell(instance)
        if "Q" in cell.outputs and design.net(instance, "Q") is not None:
            net = design.net(instance, "Q")
        elif "Q_N" in cell.outputs and design.net(instance, "Q_N") is not None:
            net = design.net(instance, "Q_N")
            parity ^= 1
        else:
            raise ChainError(f"chain {chain} ends at {instance}, whose output is open")


# faults for the bad input

def inject_fault(netlist_path, instance, pin, out_path):
    with open(netlist_path) as handle:
        text = handle.read()
    escaped = re.escape(instance)
    pattern = re.compile(rf"(\s\\?{escaped}\s*\((?:[^;]*?))\.{pin}\s*\(([^()]*)\)", re.S)
    text, count = pattern.subn(rf"\1.{pin}(1'b0)", text, count=1)
    if count != 1:
        raise TestError(f"can't find pin {pin} of {instance} to break")
    with open(out_path, "w") as handle:
        handle.write(text)


# simulation

def write_bench(netlist, work, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    fixed = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
    connections = []
    for name, direction, msb, lsb in netlist.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = fixed.get(name, 0)
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {TOP} dut ({', '.join(connections)});",
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out;",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    out = $fopen("scan_out.txt", "w");',
        "    scan_in = pattern[0];",
        "    #100;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #25 scan_clk = 1;",
        "      #25 scan_clk = 0;",
        '      $fwrite(out, "%b\\n", scan_out);',
        f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(work, "scan_flush_tb.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(netlist_path, work, cycles):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise TestError(f"{tool} is not on PATH")
    sources = [os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
    sources += sorted(os.path.join(SRAM_MODELS, f) for f in os.listdir(SRAM_MODELS) if f.endswith(".v"))
    sources += [os.path.abspath(netlist_path), "scan_flush_tb.v"]
    for source in sources:
        if not os.path.exists(os.path.join(work, source)):
            raise TestError(f"no simulation source {source}")
    # registers get one unit of clock-to-output delay, because in a zero-delay model the clock
    # tree's buffers race the data.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-Wno-timescale",
                       "-s", "scan_flush_tb", "-o", "scan_flush.vvp"] + sources
    started = time.time()
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise TestError("the simulator can't compile the netlist:\n" + (result.stderr or result.stdout)[-2000:])
    result = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        raise TestError("the simulation failed:\n" + (result.stderr or result.stdout)[-2000:])
    out_path = os.path.join(work, "scan_out.txt")
    if not os.path.exists(out_path):
        raise TestError("the simulation wrote no scan_out.txt")
    with open(out_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        raise TestError(f"the simulation gave {len(rows)} cycles of scan_out, not {cycles}")
    return rows, time.time() - started


def latency_seen(outputs, inputs):
    for delay in range(len(inputs)):
        window = range(delay, len(outputs))
        if len(window) < 16:
            break
        for polarity in (0, 1):
            if all(outputs[j] == str(inputs[j - delay] ^ polarity) for j in window):
                return delay + 1, polarity
    return None


# main

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush test on a gate-level netlist of demod_lane.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scripts", "scan_flush"))
    parser.add_argument("--fault", choices=("cut", "enable"))
    parser.add_argument("--fault-chain", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        cells = {}
        read_liberty(CELL_LIB, cells)
        for path in SRAM_LIBS:
            read_liberty(path, cells)
        netlist_path = arguments.netlist
        design = Design(Netlist(netlist_path), cells)

        # cut ties a flop's scan input low, which the trace must find. enable ties its scan enable
        # low, which only the simulation can find.
        if arguments.fault:
            members, _ = trace_chain(design, arguments.fault_chain)
            # a flop whose data input is not its scan input, so that a lost enable shows
            flops = [instance for kind, instance in members if kind == "flop"
                     and design.back_through_buffers(design.net(instance, "D"))[1]
                     != design.back_through_buffers(design.net(instance, "SCD"))[1]]
            if not flops:
                raise TestError(f"chain {arguments.fault_chain} has no flop to break")
            victim = flops[len(flops) // 2]
            pin = "SCD" if arguments.fault == "cut" else "SCE"
            netlist_path = os.path.join(arguments.work, "netlist_fault.v")
            inject_fault(arguments.netlist, victim, pin, netlist_path)
            print(f"scan_flush: fault {arguments.fault}: {pin} of {victim} (chain {arguments.fault_chain}) "
                  f"tied low in {netlist_path}")
            design = Design(Netlist(netlist_path), cells)
    except TestError as error:
        print(f"scan_flush: ERROR {error}")
        return 2
    except ChainError as error:
        print(f"scan_flush: ERROR {error}")
        return 2

    netlist = design.netlist
    print(f"scan_flush: netlist {netlist_path}, {len(netlist.instances)} instances")

    # trace
    chains = {}
    broken = []
    for chain in range(CHAINS):
        try:
            chains[chain] = trace_chain(design, chain)
        except (ChainError, TestError) as error:
            broken.append(str(error))
    on_chain = {instance for members, _ in chains.values() for kind, instance in members if kind == "flop"}
    scan_flops = {name for name in netlist.instances if design.cell(name).is_scan_flop()}
    plain_flops = {name for name in netlist.instances
                   if design.cell(name).sequential == "ff" and not design.cell(name).is_scan_flop()}
    off_chain = sorted(scan_flops - on_chain)

    print(f"  {'chain':>5} {'flops':>6} {'latches':>7} {'polarity':>8}")
    for chain, (members, parity) in sorted(chains.items()):
        flops = sum(kind == "flop" for kind, _ in members)
        latches = sum(kind == "latch" for kind, _ in members)
        print(f"  {chain:>5} {flops:>6} {latches:>7} {'inverted' if parity else 'direct':>8}")
    print(f"  {len(on_chain)} of {len(scan_flops)} scan flops on the chains; {len(plain_flops)} flops without scan")
    failures = list(broken)
    if off_chain and not broken:
        failures.append(f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[:3]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, e.g. {sorted(plain_flops)[:3]}")
    if broken:
        for failure in failures:
            print(f"scan_flush: {failure}")
        print("scan_flush: FAIL (the chains don't trace; nothing simulated)")
        return 1

    # simulate
    lengths = {chain: sum(kind == "flop" for kind, _ in members) for chain, (members, _) in chains.items()}
    cycles = 2 * max(lengths.values()) + 16
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(os.path.join(arguments.work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    write_bench(netlist, arguments.work, cycles)
    try:
        rows, seconds = simulate(netlist_path, arguments.work, cycles)
    except TestError as error:
        print(f"scan_flush: ERROR {error}")
        return 2
    print(f"  simulated {cycles} shift cycles in {seconds:.0f} s")

    for chain in range(CHAINS):
        length = lengths[chain]
        parity = chains[chain][1]
        outputs = [row[CHAINS - 1 - chain] for row in rows]
        compared = range(length - 1, cycles)
        wrong = [j for j in compared if outputs[j] != str(pattern[chain][j - length + 1] ^ parity)]
        if wrong:
            seen = latency_seen(outputs, pattern[chain])
            found = (f"the pattern comes out after {seen[0]} shifts{' inverted' if seen[1] else ''}"
                     if seen else "the pattern never comes out")
            failures.append(f"chain {chain}: {len(wrong)} of {len(compared)} bits wrong from shift "
                            f"{wrong[0] + 1}; traced length {length}, {found}")
            print(f"  chain {chain:2d}: FAIL {len(wrong)} of {len(compared)} bits wrong")
        else:
            print(f"  chain {chain:2d}: {len(compared)} bits out after {length} shifts, all as shifted in")

    for failure in failures:
        print(f"scan_flush: {failure}")
    if failures:
        print(f"scan_flush: FAIL ({len(failures)} faults)")
        return 1
    print(f"scan_flush: PASS ({CHAINS} chains, {sum(lengths.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
