#!/usr/bin/env python3
# usage: scripts/scan_flush.py NETLIST [--work DIR] [--fault cut|enable] [--fault-chain N]
#        scripts/scan_flush.py NETLIST --capture [--work DIR] [--patterns N] [--fault sce] [--fault-gate CELL]

import argparse
import hashlib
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


def trace_chain(design, chain, parities=None):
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
        if parities is not None:
            parities.append(parity)
        cell = design.cell(instance)
        if "Q" in cell.outputs and design.net(instance, "Q") is not None:
            net = design.net(instance, "Q")
        elif "Q_N" in cell.outputs and design.net(instance, "Q_N") is not None:
            net = design.net(instance, "Q_N")
            parity ^= 1
        else:
            raise ChainError(f"chain {chain} ends at {instance}, whose output is open")


# faults for the bad input

def inject_fault(netlist_path, instance, pin, out_path, value=0):
    with open(netlist_path) as handle:
        text = handle.read()
    escaped = re.escape(instance)
    pattern = re.compile(rf"(\s\\?{escaped}\s*\((?:[^;]*?))\.{pin}\s*\(([^()]*)\)", re.S)
    text, count = pattern.subn(rf"\1.{pin}(1'b{value})", text, count=1)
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


# scan capture

GATE_KINDS = (
    ("engine", re.compile(r"u_clk_rst\.u_gate_\w+\.u_cell(_copy\d+)?$")),
    ("FIFO word", re.compile(r"u_soft_fifo\.g_word\[\d+\]\.u_gate\.u_cell$")),
    ("port", re.compile(r"u_\w+\.g_gate\d+\.u_gate\.u_cell$")),
)
CAPTURE_PINS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1}
CAPTURE_SEEDS = (1, 2)
COMPILE_SECONDS = 600
RUN_SECONDS = 300
SEARCH_TRIES = 20000


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|*+()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(1^{factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise TestError(f"can't read the Liberty function {text}")
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1^{result})"
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result}&{factor()})"
        return result

    def expression():
        result = term()
        while peek() in ("|", "+"):
            take()
            result = f"({result}|{term()})"
        return result

    try:
        source = expression()
    except IndexError:
        raise TestError(f"can't read the Liberty function {text}")
    if position[0] != len(tokens):
        raise TestError(f"can't read the Liberty function {text}")
    return eval(f"lambda v: {source}", {"__builtins__": {}})


def pin_net(design, instance, pin):
    nets = design.netlist.instances[instance][1].get(pin)
    if not nets:
        return None
    constant = re.fullmatch(r"\d+'[bh]([01])", nets[0])
    if constant:
        return f"1'b{constant.group(1)}"
    return design.netlist.resolve(nets[0])


# combinational logic from flops and pins to one net
class Cone:
    functions = {}

    def __init__(self, design, net, pins):
        self.net = net
        self.fixed = {}
        self.sources = {}
        self.steps = []
        self._add(design, net, pins, set())

    def _add(self, design, net, pins, done):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if not expanded and net in open_nets:
                raise TestError(f"the logic before {self.net} has a loop through {net}")
            constant = re.fullmatch(r"1'b([01])", net)
            if constant:
                self.fixed[net] = int(constant.group(1))
                done.add(net)
                continue
            if net in pins:
                self.fixed[net] = pins[net]
                done.add(net)
                continue
            if net not in design.driver:
                raise TestError(f"net {net} has no driver")
            instance, pin = design.driver[net]
            cell = design.cell(instance)
            if cell.sequential == "ff" and pin in ("Q", "Q_N"):
                self.sources[net] = (instance, int(pin == "Q_N"))
                done.add(net)
                continue
            if cell.sequential or pin not in cell.function:
                raise TestError(f"the logic before {self.net} reaches {instance} ({cell.name}), "
                                f"whose {pin} is not a flop output or a function")
            connections = [(input_pin, pin_net(design, instance, input_pin)) for input_pin in cell.inputs]
            if any(source is None for _, source in connections):
                raise TestError(f"{instance} ({cell.name}) has an open input")
            if expanded:
                key = (cell.name, pin)
                if key not in Cone.functions:
                    Cone.functions[key] = compile_function(cell.function[pin])
                self.steps.append((net, Cone.functions[key], connections))
                done.add(net)
                continue
            open_nets.add(net)
            stack.append((net, True))
            stack.extend((source, False) for _, source in connections if source not in done)

    @property
    def flops(self):
        return {flop for flop, _ in self.sources.values()}

    def evaluate(self, flop_values):
        values = dict(self.fixed)
        for net, (flop, inverted) in self.sources.items():
            values[net] = flop_values[flop] ^ inverted
        for net, function, connections in self.steps:
            values[net] = function({pin: values[source] for pin, source in connections})
        return values[self.net]


def clock_loads(design, net):
    found = []
    front = [net]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cell(instance)
            kind = cell.passes()
            if kind is not None:
                out = design.net(instance, cell.outputs[0])
                if out is not None:
                    front.append(out)
            elif cell.outputs:
                found.append((instance, pin))
    return found


# the gates, what they clock and what sets their enables
class Gates:
    def __init__(self, design, flops, macros):
        netlist = design.netlist
        self.names = []
        self.kind = {}
        for name, (cell_type, _) in netlist.instances.items():
            if design.cells[cell_type].sequential != "clock_gate":
                continue
            kinds = [kind for kind, pattern in GATE_KINDS if pattern.match(name)]
            self.kind[name] = kinds[0] if kinds else "other"
            self.names.append(name)
        order = [kind for kind, _ in GATE_KINDS] + ["other"]
        self.names.sort(key=lambda name: (order.index(self.kind[name]), self._number(name), name))
        if not self.names:
            raise TestError("the netlist has no clock gate")

        pins = {}
        for port, direction, msb, lsb in netlist.ports:
            if direction != "input":
                continue
            bits = [None] if msb is None else range(min(msb, lsb), max(msb, lsb) + 1)
            for bit in bits:
                net = netlist.resolve(port if bit is None else f"{port}[{bit}]")
                pins[net] = CAPTURE_PINS.get(port, 0)

        self.enable = {}
        self.test_enable = {}
        self.flops = {}
        self.macro_pins = {}
        self.below = {}
        self.above = {}
        self.observers = {}
        for gate in self.names:
            self.enable[gate] = Cone(design, pin_net(design, gate, "GATE"), pins)
            self.test_enable[gate] = Cone(design, pin_net(design, gate, "SCE"), pins)
            loads = clock_loads(design, design.net(gate, "GCLK"))
            self.flops[gate] = {instance for instance, _ in loads if instance in flops}
            self.macro_pins[gate] = [f"{instance}.{pin}" for instance, pin in loads if instance in macros]
            self.below[gate] = [instance for instance, _ in loads if instance in self.kind]
            driver, _, _ = design.back_through_buffers(design.net(gate, "CLK"))
            self.above[gate] = driver[0] if driver and driver[0] in self.kind else None
            enable_root = design.back_through_buffers(self.enable[gate].net)[1]
            self.observers[gate] = sorted(flop for flop in self.flops[gate] if pin_net(design, flop, "D")
                                          and design.back_through_buffers(pin_net(design, flop, "D"))[1]
                                          == enable_root)
        for gate, cone in self.enable.items():
            outside = cone.flops - flops
            if outside:
                raise TestError(f"the enable of {gate} depends on flops off the chains, e.g. {sorted(outside)[:2]}")

    @staticmethod
    def _number(name):
        match = re.search(r"\[(\d+)\]", name)
        return int(match.group(1)) if match else -1

    def upstream(self, gate):
        chain = []
        while self.above[gate] is not None and self.above[gate] not in chain:
            gate = self.above[gate]
            chain.append(gate)
        return chain

    def reach(self, gate):
        found = set(self.flops[gate])
        for lower in self.below[gate]:
            found |= self.reach(lower)
        return found


# flops that load SRAM read data, unknown on a tester
def sram_read_flops(design, macros):
    front = []
    for instance in macros:
        cell = design.cell(instance)
        for pin in cell.outputs:
            front += [design.netlist.resolve(net) for net in design.netlist.instances[instance][1].get(pin, [])
                      if not re.match(r"\d+'", net)]
    found = set()
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in design.loads.get(net, []):
            cell = design.cell(instance)
            if cell.sequential or instance in macros:
                found.add(instance)
            else:
                front += [design.net(instance, pin) for pin in cell.outputs if design.net(instance, pin)]
    return found


def search(cone, value, values, fixed, generator):
    free = sorted(cone.flops - fixed)
    for _ in range(SEARCH_TRIES):
        if cone.evaluate(values) == value:
            fixed |= cone.flops
            return True
        if not free:
            return False
        for flop in free:
            values[flop] = generator.getrandbits(1)
    return False


# random fill, then each targeted enable set through the flops that its logic reads. Pattern i
# opens FIFO word i, since one word is written at a time; engines are closed in every fourth
# pattern, and the port gates are opened and closed in the two after it.
def design_patterns(gates, flops, count, generator):
    words = [gate for gate in gates.names if gates.kind[gate] == "FIFO word"]
    patterns = []
    misses = 0
    for index in range(count):
        values = {flop: generator.getrandbits(1) for flop in flops}
        targets = []
        if words:
            targets.append((words[index % len(words)], 1))
        mode = index % 4
        for gate in gates.names:
            if gates.kind[gate] == "port" and mode >= 2:
                targets.append((gate, int(mode == 2)))
        for gate in gates.names:
            if gates.kind[gate] in ("engine", "other"):
                targets.append((gate, int(mode != 0)))
        fixed = set()
        for gate, value in targets:
            for upper in reversed(gates.upstream(gate)):
                misses += not search(gates.enable[upper], 1, values, fixed, generator)
            misses += not search(gates.enable[gate], value, values, fixed, generator)
        for gate in gates.names:
            enable = gates.enable[gate].evaluate(values)
            for flop in gates.observers[gate]:
                values[flop] = 1 - enable
        enables = {gate: gates.enable[gate].evaluate(values) for gate in gates.names}
        patterns.append((values, enables))
    return patterns, misses


# A fault is switched on from the last shift of its pattern to just after the capture edge,
# because in shift SCE holds every gate open and every flop takes its scan input, so GATE can't
# matter there. In the one capture edge a GATE pin decides only whether the flops below its gate
# load, so faults on gates whose flops (through lower gates too) don't overlap share a pattern,
# and each differing bit names one fault.
def schedule_faults(gates, patterns):
    reach = {gate: gates.reach(gate) for gate in gates.names}
    used = defaultdict(int)
    schedule = []
    for values, enables in patterns:
        candidates = [(gate, 1 - enables[gate]) for gate in gates.names
                      if all(enables[upper] for upper in gates.upstream(gate))]
        candidates.sort(key=lambda fault: used[fault])
        taken = set()
        chosen = []
        for gate, value in candidates:
            if reach[gate] & taken:
                continue
            taken |= reach[gate]
            used[(gate, value)] += 1
            chosen.append((gate, value))
        schedule.append(chosen)
    return schedule


SEQUENTIAL_MODELS = {
    "sdfxtp": ("input CLK, D, SCD, SCE, output reg Q",
               "always @(posedge CLK) Q <= SCE ? SCD : D;"),
    "sedfxtp": ("input CLK, D, DE, SCD, SCE, output reg Q",
                "always @(posedge CLK) Q <= SCE ? SCD : DE ? D : Q;"),
    "sdfrtp": ("input CLK, D, SCD, SCE, RESET_B, output reg Q",
               "always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'b0 : SCE ? SCD : D;"),
    "sdfstp": ("input CLK, D, SCD, SCE, SET_B, output reg Q",
               "always @(posedge CLK or negedge SET_B) Q <= !SET_B ? 1'b1 : SCE ? SCD : D;"),
    "dlxtn": ("input D, GATE_N, output reg Q",
              "always_latch if (!GATE_N) Q <= D;"),
    "sdlclkp": ("input CLK, GATE, SCE, output GCLK",
                "reg open;\n  always_latch if (!CLK) open <= GATE | SCE;\n  assign GCLK = CLK & open;"),
}


# flops, latches and clock gates get models of their own, because with the kit's sequential
# primitives Verilator lets some flops of this netlist load, at one edge, the value that the flop
# before them loads at that edge (chains came out up to ten flops short)
def rename_sequential(text, cells):
    used = set(re.findall(r"\bsky130_fd_sc_hd__(\w+)\s+\\?\S+\s*\(", text))
    models = []
    for cell_type in sorted(used):
        cell = cells.get(f"sky130_fd_sc_hd__{cell_type}")
        if cell is None or not cell.sequential:
            continue
        family = re.sub(r"_\d+$", "", cell_type)
        if family not in SEQUENTIAL_MODELS:
            raise TestError(f"no simulation model for the sequential cell sky130_fd_sc_hd__{cell_type}")
        ports, body = SEQUENTIAL_MODELS[family]
        models.append(f"module capture_{cell_type} ({ports});\n  {body}\nendmodule\n")
        text = re.sub(rf"\bsky130_fd_sc_hd__{cell_type}\b", f"capture_{cell_type}", text)
    return text, "".join(models)


def write_capture_netlist(netlist_path, out_path, gates, cells, tied_test_enable=None):
    with open(netlist_path) as handle:
        text = handle.read()
    index = {gate: position for position, gate in enumerate(gates.names)}
    enables = {}
    test_enables = {}

    def connection(body, pin):
        match = re.search(rf"\.{pin}\s*\(([^()]*)\)", body)
        if not match:
            raise TestError(f"a clock gate has no {pin} connection")
        expression = match.group(1).strip()
        return match, expression + " " if expression.startswith("\\") else expression

    def rewrite(match):
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        if name not in index:
            return match.group(0)
        body = match.group(4)
        found, enables[name] = connection(body, "GATE")
        body = body[:found.start()] + f".GATE(capture_gate[{index[name]}])" + body[found.end():]
        found, test_enables[name] = connection(body, "SCE")
        if name == tied_test_enable:
            body = body[:found.start()] + ".SCE(1'b1)" + body[found.end():]
            test_enables[name] = "1'b1"
        return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)

    cell_types = sorted(set(re.findall(r"sky130_fd_sc_hd__sdlclkp_\d+", text)))
    if not cell_types:
        raise TestError(f"no clock gate cell in {netlist_path}")
    pattern = re.compile(rf"((?:{'|'.join(cell_types)})\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()([^;]*)(\);)")
    text = pattern.sub(rewrite, text)
    missing = set(gates.names) - set(enables)
    if missing:
        raise TestError(f"can't find the clock gates {sorted(missing)[:3]} in {netlist_path}")

    header = re.search(rf"module\s+{TOP}\s*\(", text)
    if header is None:
        raise TestError(f"{netlist_path} has no module {TOP}")
    end = text.index(");", header.end()) + 2
    width = len(gates.names)
    lines = [f" input [{width - 1}:0] capture_fault_on;",
             f" input [{width - 1}:0] capture_fault_value;",
             f" output [{width - 1}:0] capture_gate_seen;",
             f" output [{width - 1}:0] capture_sce_seen;",
             f" wire [{width - 1}:0] capture_gate;"]
    assigns = []
    for gate, position in index.items():
        assigns.append(f" assign capture_gate_seen[{position}] = {enables[gate]};")
        assigns.append(f" assign capture_sce_seen[{position}] = {test_enables[gate]};")
        assigns.append(f" assign capture_gate[{position}] = capture_fault_on[{position}] ? "
                       f"capture_fault_value[{position}] : capture_gate_seen[{position}];")
    finish = text.index("endmodule", end)
    ports = "capture_fault_on, capture_fault_value, capture_gate_seen, capture_sce_seen, "
    text = (text[:header.end()] + ports + text[header.end():end] + "\n" + "\n".join(lines) + "\n"
            + text[end:finish] + "\n".join(assigns) + "\n" + text[finish:])
    text, models = rename_sequential(text, cells)
    with open(out_path, "w") as handle:
        handle.write(models + text)


def write_capture_bench(netlist, path, width):
    lines = ["`timescale 1ns/1ps", "module scan_capture_tb;"]
    fixed = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
    connections = []
    for name, direction, msb, lsb in netlist.ports:
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            lines.append(f"  reg {size}{name} = {fixed.get(name, 0)};")
        else:
            lines.append(f"  wire {size}{name};")
        connections.append(f".{name}({name})")
    for name in ("capture_fault_on", "capture_fault_value"):
        lines.append(f"  reg [{width - 1}:0] {name} = 0;")
    for name in ("capture_gate_seen", "capture_sce_seen"):
        lines.append(f"  wire [{width - 1}:0] {name};")
    connections += [f".{name}({name})" for name in
                    ("capture_fault_on", "capture_fault_value", "capture_gate_seen", "capture_sce_seen")]
    lines += [
        f"  {TOP} dut ({', '.join(connections)});",
        "  integer length, patterns, pattern, shift, shifts, status;",
        "  integer vectors, faults, out, gates;",
        f"  reg [{CHAINS - 1}:0] vector;",
        f"  reg [{width - 1}:0] fault_on, fault_value;",
        "  initial begin",
        '    if ($value$plusargs("length=%d", length) == 0 || $value$plusargs("patterns=%d", patterns) == 0)',
        '      $fatal(1, "length or patterns not given");',
        '    vectors = $fopen("program.txt", "r");',
        '    faults = $fopen("schedule.txt", "r");',
        '    out = $fopen("scan_out.txt", "w");',
        '    gates = $fopen("gates.txt", "w");',
        '    if (vectors == 0 || faults == 0) $fatal(1, "no program.txt or schedule.txt");',
        "    #100;",
        "    for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin",
        "      shifts = pattern == patterns ? 2 * length : length;",
        "      for (shift = 0; shift < shifts; shift = shift + 1) begin",
        '        status = $fscanf(vectors, "%b\\n", vector);',
        '        if (status != 1) $fatal(1, "program.txt ends early");',
        "        scan_in = vector;",
        '        #20 $fwrite(out, "%b\\n", scan_out);',
        "        #5 scan_clk = 1;",
        "        #25 scan_clk = 0;",
        "      end",
        "      if (pattern < patterns) begin",
        '        status = $fscanf(faults, "%b %b\\n", fault_on, fault_value);',
        '        if (status != 2) $fatal(1, "schedule.txt ends early");',
        "        #5 scan_en = 0;",
        "        capture_fault_on = fault_on;",
        "        capture_fault_value = fault_value;",
        '        #15 $fwrite(gates, "%b %b\\n", capture_gate_seen, capture_sce_seen);',
        "        #5 scan_clk = 1;",
        "        #10 capture_fault_on = 0;",
        "        #15 scan_clk = 0;",
        "        #5 scan_en = 1;",
        "      end",
        "    end",
        "    $fclose(out);",
        "    $fclose(gates);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_capture(work, sources, jobs):
    if shutil.which("verilator") is None:
        raise TestError("verilator is not on PATH")
    for source in sources:
        if not os.path.exists(source):
            raise TestError(f"no simulation source {source}")
    # optimise at -O1, because the default -Os takes about four times as long to compile and runs
    # no faster
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-assign", "unique",
               "--x-initial", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "scan_capture_tb",
               "-o", "scan_capture"]
    digest = hashlib.sha256(" ".join(command).encode())
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    folder = os.path.join(work, "verilator", digest.hexdigest()[:16])
    program = os.path.join(folder, "scan_capture")
    if os.path.exists(program):
        return program, None
    objects = os.path.join(folder, "obj")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    try:
        result = subprocess.run(command + ["-Mdir", objects] + sources, cwd=folder, capture_output=True,
                                text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise TestError(f"verilator took over {COMPILE_SECONDS} s to build the netlist")
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(objects, "scan_capture")):
        raise TestError("verilator can't build the netlist:\n" + (result.stderr or result.stdout)[-2000:])
    # the objects take about 250 MB, and only the program is used again
    os.replace(os.path.join(objects, "scan_capture"), program)
    shutil.rmtree(objects)
    return program, time.time() - started


def run_captures(program, runs, length, patterns, jobs):
    for first in range(0, len(runs), jobs):
        run_batch(program, runs[first:first + jobs], length, patterns)


def run_batch(program, runs, length, patterns):
    processes = []
    for folder, seed in runs:
        log = open(os.path.join(folder, "simulation.log"), "w")
        command = [program, f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
                   f"+length={length}", f"+patterns={patterns}"]
        processes.append((folder, log, subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)))
    deadline = time.time() + RUN_SECONDS
    failures = []
    for folder, log, process in processes:
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{folder} ran over {RUN_SECONDS} s")
        log.close()
        if process.returncode != 0 and not failures:
            with open(os.path.join(folder, "simulation.log")) as handle:
                failures.append(f"the simulation in {folder} failed:\n" + handle.read()[-2000:])
    if failures:
        raise TestError("; ".join(failures))


def read_capture_run(folder, cycles, patterns, width):
    with open(os.path.join(folder, "scan_out.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    with open(os.path.join(folder, "gates.txt")) as handle:
        seen = [line.split() for line in handle if line.strip()]
    if len(rows) != cycles or len(seen) != patterns:
        raise TestError(f"{folder} holds {len(rows)} shift cycles and {len(seen)} captures, "
                        f"not {cycles} and {patterns}")
    if any(len(row) != CHAINS or set(row) - set("01") for row in rows):
        raise TestError(f"{folder} has an unknown or malformed scan_out value")
    gates = []
    for enable, test_enable in seen:
        if len(enable) != width or set(enable + test_enable) - set("01"):
            raise TestError(f"{folder} has an unknown or malformed gate value")
        gates.append(([int(bit) for bit in reversed(enable)], [int(bit) for bit in reversed(test_enable)]))
    return rows, gates


def capture_main(arguments):
    started = time.time()
    cells = {}
    read_liberty(CELL_LIB, cells)
    macro_types = set()
    for path in SRAM_LIBS:
        before = set(cells)
        read_liberty(path, cells)
        macro_types |= set(cells) - before
    netlist_path = os.path.abspath(arguments.netlist)
    netlist = Netlist(netlist_path)
    # tap and fill cells have no pins and no Liberty view
    netlist.instances = {name: entry for name, entry in netlist.instances.items() if entry[1]}
    design = Design(netlist, cells)
    tied = None
    if arguments.fault == "sce":
        tied = arguments.fault_gate
        if tied not in netlist.instances or design.cell(tied).sequential != "clock_gate":
            raise TestError(f"the netlist has no clock gate {tied}")
        netlist_path = os.path.join(arguments.work, "netlist_fault.v")
        inject_fault(arguments.netlist, tied, "SCE", netlist_path, value=1)
        print(f"scan_capture: fault sce: SCE of {tied} tied high in {netlist_path}")
        netlist = Netlist(netlist_path)
        netlist.instances = {name: entry for name, entry in netlist.instances.items() if entry[1]}
        design = Design(netlist, cells)
    print(f"scan_capture: netlist {netlist_path}, {len(netlist.instances)} instances")

    # chains
    chains = {}
    broken = []
    for chain in range(CHAINS):
        parities = []
        try:
            members, parity = trace_chain(design, chain, parities)
        except ChainError as error:
            broken.append(str(error))
            continue
        chains[chain] = ([instance for (kind, instance), _ in zip(members, parities) if kind == "flop"],
                         [step for (kind, _), step in zip(members, parities) if kind == "flop"], parity)
    if broken:
        for failure in broken:
            print(f"scan_capture: {failure}")
        print("scan_capture: FAIL (the chains don't trace; nothing simulated)")
        return 1
    flops = [flop for chain in range(CHAINS) for flop in chains[chain][0]]
    flop_set = set(flops)
    unchained = {name for name in netlist.instances if design.cell(name).sequential == "ff"} - flop_set
    if unchained:
        raise TestError(f"{len(unchained)} flops are on no chain, e.g. {sorted(unchained)[:3]}; "
                        "scripts/scan_flush.py without --capture tells more")
    length = max(len(chains[chain][0]) for chain in range(CHAINS))

    # gates and masks
    macros = {name for name, (cell_type, _) in netlist.instances.items() if cell_type in macro_types}
    gates = Gates(design, flop_set, macros)
    masked = sram_read_flops(design, macros) & flop_set
    width = len(gates.names)
    kinds = defaultdict(int)
    for gate in gates.names:
        kinds[gates.kind[gate]] += 1
    print(f"  {len(flops)} flops on {CHAINS} chains, longest {length}; {width} clock gates "
          f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())})")
    print(f"  {len(masked)} flops load SRAM read data and are masked")
    print("  expected capture: the good machine, this netlist in Verilator with no fault switched on, from the "
          f"start states of seeds {CAPTURE_SEEDS[0]} and {CAPTURE_SEEDS[1]}, which must agree on every "
          "unmasked bit")

    # patterns and faults
    generator = random.Random(arguments.seed)
    patterns, misses = design_patterns(gates, flops, arguments.patterns, generator)
    schedule = schedule_faults(gates, patterns)
    injected = sum(len(faults) for faults in schedule)
    print(f"  {len(patterns)} patterns (seed {arguments.seed}), {misses} targeted enables not reached, "
          f"{injected} fault injections")

    # program
    cycles = (len(patterns) + 2) * length
    program = []
    for values, _ in patterns:
        for shift in range(length):
            vector = []
            for chain in range(CHAINS):
                members, parities, _ = chains[chain]
                position = length - 1 - shift
                if position < len(members):
                    vector.append(values[members[position]] ^ parities[position])
                else:
                    vector.append(generator.getrandbits(1))
            program.append(vector)
    tail = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(2 * length)]
    program += tail
    program_text = "".join("".join(str(vector[chain]) for chain in reversed(range(CHAINS))) + "\n"
                           for vector in program)
    index = {gate: position for position, gate in enumerate(gates.names)}
    silent = "0" * width + " " + "0" * width + "\n"
    faulty_text = ""
    for faults in schedule:
        on = [0] * width
        value = [0] * width
        for gate, stuck in faults:
            on[index[gate]] = 1
            value[index[gate]] = stuck
        faulty_text += "".join(map(str, reversed(on))) + " " + "".join(map(str, reversed(value))) + "\n"

    runs = []
    for name, seed, schedule_text in (("good_a", CAPTURE_SEEDS[0], silent * len(patterns)),
                                      ("good_b", CAPTURE_SEEDS[1], silent * len(patterns)),
                                      ("faulty", CAPTURE_SEEDS[0], faulty_text)):
        folder = os.path.join(arguments.work, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in (("program.txt", program_text), ("schedule.txt", schedule_text)):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        for file_name in ("scan_out.txt", "gates.txt"):
            if os.path.exists(os.path.join(folder, file_name)):
                os.remove(os.path.join(folder, file_name))
        runs.append((folder, seed))

    # build and run
    simulation_netlist = os.path.join(arguments.work, "netlist_capture.v")
    bench = os.path.join(arguments.work, "scan_capture_tb.v")
    write_capture_netlist(netlist_path, simulation_netlist, gates, cells, tied)
    write_capture_bench(netlist, bench, width)
    models = [os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")]
    models += sorted(os.path.join(SRAM_MODELS, f) for f in os.listdir(SRAM_MODELS) if f.endswith(".v"))
    binary, build_seconds = build_capture(arguments.work, models + [simulation_netlist, bench], arguments.jobs)
    print(f"  Verilator build {'reused' if build_seconds is None else f'in {build_seconds:.0f} s'}")
    simulation_started = time.time()
    run_captures(binary, runs, length, len(patterns), arguments.jobs)
    results = [read_capture_run(folder, cycles, len(patterns), width) for folder, _ in runs]
    print(f"  simulated 3 x {cycles} shift cycles and {len(patterns)} captures in "
          f"{time.time() - simulation_started:.0f} s")
    return judge_capture(gates, chains, flops, masked, patterns, schedule, results, tail, length, started)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def judge_capture(gates, chains, flops, masked, patterns, schedule, results, tail, length, started):
    position = {flop: number for number, flop in enumerate(flops)}
    reads = []
    for chain in range(CHAINS):
        members, parities, parity = chains[chain]
        for number, flop in enumerate(members):
            reads.append((position[flop], len(members) - 1 - number, CHAINS - 1 - chain, parity ^ parities[number]))

    def captured(rows, pattern):
        base = (pattern + 1) * length
        values = bytearray(len(flops))
        for flop, shift, column, parity in reads:
            values[flop] = (rows[base + shift][column] == "1") ^ parity
        return values

    # chains still shift after the last capture
    for chain in range(CHAINS):
        count = len(chains[chain][0])
        parity = chains[chain][2]
        first = (len(patterns) + 1) * length
        for rows, _ in results:
            for row in range(first, first + length):
                expected = tail[row - count - len(patterns) * length][chain] ^ parity
                if int(rows[row][CHAINS - 1 - chain]) != expected:
                    raise TestError(f"chain {chain} doesn't shift its tail pattern through in the simulation")

    (good_rows, good_gates), (other_rows, _), (faulty_rows, _) = results
    unmasked = [position[flop] for flop in flops if flop not in masked]
    reach = {gate: {position[flop] for flop in gates.reach(gate) if flop not in masked} for gate in gates.names}
    direct = {gate: {position[flop] for flop in gates.flops[gate] if flop not in masked} for gate in gates.names}
    opposite = defaultdict(int)
    held_open = defaultdict(int)
    changed = defaultdict(int)
    detected = defaultdict(int)
    for pattern, (values, enables) in enumerate(patterns):
        good = captured(good_rows, pattern)
        other = captured(other_rows, pattern)
        faulty = captured(faulty_rows, pattern)
        loaded = bytearray(values[flop] for flop in flops)
        differ = [flop for flop in unmasked if good[flop] != other[flop]]
        if differ:
            raise TestError(f"pattern {pattern}: the good machine gives {len(differ)} unmasked bits that depend "
                            f"on its start state, e.g. {flops[differ[0]]}")
        enable_seen, test_enable_seen = good_gates[pattern]
        for number, gate in enumerate(gates.names):
            if enable_seen[number] != enables[gate]:
                raise TestError(f"pattern {pattern}: {gate} sees enable {enable_seen[number]} in the simulation "
                                f"and {enables[gate]} in the netlist's logic, so the chain map or the enable's "
                                "logic is wrong")
            if not enable_seen[number] and not test_enable_seen[number]:
                moved = [flop for flop in direct[gate] if good[flop] != loaded[flop]]
                if moved:
                    raise TestError(f"pattern {pattern}: {flops[moved[0]]} behind the closed gate {gate} "
                                    "changed in capture, so the simulation or the chain map is wrong")

        faulted = {gate: stuck for gate, stuck in schedule[pattern]}
        owner = {}
        for gate in faulted:
            for flop in reach[gate]:
                owner[flop] = gate
        for flop in unmasked:
            if faulty[flop] != good[flop] and flop not in owner:
                raise TestError(f"pattern {pattern}: {flops[flop]} differs, but no gate injected in this "
                                "pattern clocks it, so a fault can't be named")
        for gate, stuck in faulted.items():
            number = gates.names.index(gate)
            fault = (gate, stuck)
            opposite[fault] += 1
            held_open[fault] += test_enable_seen[number]
            source = good if stuck == 0 else faulty
            changed[fault] += any(source[flop] != loaded[flop] for flop in reach[gate])
            detected[fault] += any(faulty[flop] != good[flop] for flop in reach[gate])

    # verdict
    faults = [(gate, stuck) for gate in gates.names for stuck in (0, 1)]
    undetected = [fault for fault in faults if not detected[fault]]
    print(f"  {'gate kind':<10} {'cells':>5} {'stuck-at-0':>11} {'stuck-at-1':>11} {'detected':>9}")
    for kind in [kind for kind, _ in GATE_KINDS] + ["other"]:
        members = [gate for gate in gates.names if gates.kind[gate] == kind]
        if not members:
            continue
        counts = [sum(bool(detected[(gate, stuck)]) for gate in members) for stuck in (0, 1)]
        print(f"  {kind:<10} {len(members):>5} {f'{counts[0]}/{len(members)}':>11} "
              f"{f'{counts[1]}/{len(members)}':>11} {f'{sum(counts)}/{2 * len(members)}':>9}")
    seen = [detected[fault] for fault in faults if detected[fault]]
    if seen:
        print(f"  each detected fault shows in {min(seen)} to {max(seen)} patterns")
    for gate, stuck in undetected:
        fault = (gate, stuck)
        if not reach[gate]:
            pins = gates.macro_pins[gate]
            reason = "no unmasked scan flop behind the gate"
            if pins:
                reason += f" (it clocks only {', '.join(pins)})"
        elif not opposite[fault]:
            reason = f"no pattern sets the enable to {1 - stuck} with the gates above it open"
        elif held_open[fault] == opposite[fault]:
            reason = f"SCE is 1 in capture and holds the gate open ({plural(opposite[fault], 'pattern')})"
        elif not changed[fault]:
            reason = f"no flop behind the gate has D different from Q ({plural(opposite[fault], 'pattern')})"
        else:
            reason = f"the flops behind it load the same value either way ({plural(opposite[fault], 'pattern')})"
        print(f"scan_capture: undetected {gate} GATE stuck-at-{stuck}: {reason}")
    seconds = time.time() - started
    if undetected:
        print(f"scan_capture: FAIL ({len(undetected)} of {len(faults)} gate faults undetected, {seconds:.0f} s)")
        return 1
    print(f"scan_capture: PASS (all {len(faults)} gate faults detected by {len(patterns)} patterns, "
          f"{seconds:.0f} s)")
    return 0


# main

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush test, or with --capture the scan capture test "
                                                 "of the clock gates, on a gate-level netlist of demod_lane.")
    parser.add_argument("netlist")
    parser.add_argument("--work")
    parser.add_argument("--fault", choices=("cut", "enable", "sce"))
    parser.add_argument("--fault-chain", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--capture", action="store_true")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--fault-gate", default="u_clk_rst.u_gate_perbin.u_cell")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    folder = "scan_capture" if arguments.capture else "scan_flush"
    arguments.work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scripts", folder))

    if arguments.capture or arguments.fault == "sce":
        if not arguments.capture or arguments.fault not in (None, "sce"):
            print("scan_capture: ERROR --fault sce goes with --capture, and --capture takes no other fault")
            return 2
        try:
            os.makedirs(arguments.work, exist_ok=True)
            return capture_main(arguments)
        except (TestError, ChainError) as error:
            print(f"scan_capture: ERROR {error}")
            return 2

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
        print(f"scan_flush: FAIL ({len(failures)} fault{'' if len(failures) == 1 else 's'})")
        return 1
    print(f"scan_flush: PASS ({CHAINS} chains, {sum(lengths.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
