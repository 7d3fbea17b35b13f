#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones of changed registers, from the new netlist."""

import argparse
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SAMPLE_BITS = 4096


def fail(message):
    print(f"cone_patch: FAIL {message}")
    sys.exit(1)


# Liberty: pin directions, output functions, sequential cells

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;'
    r'|(?P<close>\})', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clocks = set()


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            argument = match.group("args").strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cells.setdefault(argument, Cell(argument))
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 3:
                cells[stack[1][1]].sequential = True
        elif match.group("close"):
            if stack:
                stack.pop()
        elif match.group("attr") and len(stack) >= 3 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            name = match.group("attr")
            value = match.group("value").strip().strip('"')
            if stack[-1][0] == "pin" and len(stack) == 3:
                pin = stack[-1][1]
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
                elif name == "clock" and value == "true":
                    cell.clocks.add(pin)
            elif stack[-1][0] in ("ff", "latch") and name in ("clocked_on", "enable"):
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))


def compile_function(expression):
    """A Liberty function as a Python expression over a dict of pin values."""
    python = []
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']|\s+", expression):
        if token.isspace():
            python.append(" " if python and python[-1] not in ("(", "~") else "")
        elif token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token in ("^", "(", ")"):
            python.append(token)
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("-1")
        elif token == "'":
            raise ValueError(f"postfix negation in {expression!r}")
        else:
            python.append(f"v[{token!r}]")
    code = "".join(python)
    # Juxtaposed operands mean AND in Liberty
    code = re.sub(r"(\]|\))\s+(v\[|~|\()", r"\1 & \2", code)
    return compile(code, expression, "eval")


def truth_table(expression, inputs):
    """Rows of input values, in the order given, for which the function is 1."""
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(size) if (row >> index) & 1)
    table = eval(compile_function(expression), {}, {"v": values}) & mask
    return ["".join(str((row >> index) & 1) for index in range(len(inputs)))
            for row in range(size) if (table >> row) & 1]


# LEF: pin directions of every cell and macro

def read_lef_directions(paths, cells):
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells.setdefault(macro, Cell(macro))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction = words[1].rstrip(";").lower()
                cells[macro].directions.setdefault(pin, direction)
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                cells[macro].directions.pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


# Verilog: one flat module of cells

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


class Netlist:
    def __init__(self, path, cells, top=None):
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.aliases = {}
        self.cells = cells
        self.read(path, top)
        self.drivers = {}
        self.loads = {}
        for name, bits in self.port_bits.items():
            for bit in bits:
                if self.ports[name] == "input":
                    self.drivers[bit] = ("port", name, bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, bit))
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"no LEF or Liberty for {cell_name} ({name})")
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{cell_name} has no pin {pin} ({name})")
                if net is None or net.startswith("const:"):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = ("cell", name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("cell", name, pin))

    def read(self, path, top):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        modules = []
        while position < len(tokens):
            if tokens[position] == "module":
                modules.append(position)
            position += 1
        if not modules:
            fail(f"{path} holds no module")
        start = modules[-1]
        if top is not None:
            found = [start for start in modules if self.name(tokens[start + 1]) == top]
            if not found:
                fail(f"{path} has no module {top}")
            start = found[0]
        self.module = self.name(tokens[start + 1])
        position = start + 2
        while tokens[position] != ";":
            position += 1
        position += 1
        widths = {}
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                low = high = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while True:
                    name = self.name(tokens[position])
                    if word != "wire":
                        self.ports[name] = word
                        if high is None:
                            self.port_bits[name] = [name]
                        else:
                            step = -1 if high >= low else 1
                            self.port_bits[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    if high is not None:
                        widths[name] = (high, low)
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif word == "assign":
                left, position = self.expression(tokens, position + 1, widths)
                right, position = self.expression(tokens, position + 1, widths)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
            else:
                cell_name = word
                position += 1
                if tokens[position] == "#":
                    fail(f"parameters on {cell_name} are not read")
                name = self.name(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"cell {name}: connections by order are not read")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        nets = []
                    else:
                        nets, position = self.expression(tokens, position, widths)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                self.instances[name] = (cell_name, pins)
                position += 2
        if self.aliases:
            fail(f"{path}: assign statements are not supported ({len(self.aliases)})")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens, position, widths):
        """Net names of a connection, most significant first, and the next position."""
        if tokens[position] == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                inner, position = self.expression(tokens, position, widths)
                nets += inner
            return nets, position + 1
        token = tokens[position]
        position += 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position
        name = self.name(token)
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [name], position

    def kind(self, instance):
        cell = self.cells[self.instances[instance][0]]
        if cell.sequential:
            return "register"
        if cell.functions:
            return "gate"
        return "block"


def register_key(name):
    """Registers match by name; the suffix that synthesis appends may differ."""
    return name.split("$", 1)[0]


# Random simulation of both netlists, with registers, ports and blocks as cut points

class Simulator:
    def __init__(self, netlist, samples, mask):
        self.netlist = netlist
        self.samples = samples
        self.mask = mask
        self.values = {}
        self.code = {}

    def source(self, name):
        if name not in self.samples:
            self.samples[name] = random.getrandbits(SAMPLE_BITS)
        return self.samples[name]

    def net(self, net):
        if net is None:
            raise ValueError("an unconnected input")
        if net.startswith("const:"):
            return self.mask if net.endswith("1") else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            if driver[0] == "port":
                self.values[current] = self.source(f"port:{current}")
                stack.pop()
                continue
            instance, pin = driver[1], driver[2]
            cell_name, pins = self.netlist.instances[instance]
            kind = self.netlist.kind(instance)
            if kind == "register":
                value = self.source(f"register:{register_key(instance)}")
                if pin.endswith("_N") or pin == "QN":
                    value = ~value & self.mask
                self.values[current] = value
                stack.pop()
                continue
            if kind == "block":
                self.values[current] = self.source(f"block:{instance}/{pin}")
                stack.pop()
                continue
            cell = self.netlist.cells[cell_name]
            inputs = [pins.get(name) for name, direction in cell.directions.items() if direction == "input"]
            missing = [net for net in inputs if net is not None and not net.startswith("const:")
                       and net not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError(f"a loop through {current}")
                stack.extend(missing)
                continue
            arguments = {name: self.net(pins.get(name)) for name, direction in cell.directions.items()
                         if direction == "input"}
            key = (cell_name, pin)
            if key not in self.code:
                self.code[key] = compile_function(cell.functions[pin])
            self.values[current] = eval(self.code[key], {}, {"v": arguments}) & self.mask
            stack.pop()
        return self.values[net]


# Proof of equal functions: both cones of each pin go into one miter, whose outputs the
# equivalence engine of ABC reduces to constant 0 where the two are equal

class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.signals = {}
        self.count = 0

    def signal(self):
        self.count += 1
        return f"w{self.count}"

    def cut(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.signal()
        return self.inputs[name]

    def net(self, netlist, side, net):
        """The miter's signal for a net of one netlist, with its cone written on the way."""
        if net is None:
            raise ValueError("an unconnected input")
        if net.startswith("const:"):
            key = ("const", net)
            if key not in self.signals:
                name = self.signal()
                self.lines.append(f".names {name}\n {net[-1]}")
                self.signals[key] = name
            return self.signals[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.signals:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            if driver[0] == "port":
                self.signals[(side, current)] = self.cut(f"port:{current}")
                stack.pop()
                continue
            instance, pin = driver[1], driver[2]
            cell_name, pins = netlist.instances[instance]
            kind = netlist.kind(instance)
            if kind in ("register", "block"):
                name = f"register:{register_key(instance)}" if kind == "register" else f"block:{instance}/{pin}"
                signal = self.cut(name)
                if kind == "register" and (pin.endswith("_N") or pin == "QN"):
                    inverted = self.signal()
                    self.lines.append(f".names {signal} {inverted}\n0 1")
                    signal = inverted
                self.signals[(side, current)] = signal
                stack.pop()
                continue
            cell = netlist.cells[cell_name]
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            missing = [pins.get(name) for name in inputs
                       if pins.get(name) is not None and not pins[name].startswith("const:")
                       and (side, pins[name]) not in self.signals]
            if missing:
                stack.extend(missing)
                continue
            operands = [self.net(netlist, side, pins.get(name)) for name in inputs]
            output = self.signal()
            rows = truth_table(cell.functions[pin], inputs)
            self.lines.append(f".names {' '.join(operands)} {output}")
            self.lines.extend(f"{row} 1" if inputs else " 1" for row in rows)
            self.signals[(side, current)] = output
            stack.pop()
        return self.signals[(side, net)]

    def prove(self, start, new, pairs, workdir):
        """Keys of the pairs (key, start net, new net) whose nets are proved equal."""
        outputs = []
        for key, start_net, new_net in pairs:
            left = self.net(start, "start", start_net)
            right = self.net(new, "new", new_net)
            output = f"m{len(outputs)}"
            self.lines.append(f".names {left} {right} {output}\n10 1\n01 1")
            outputs.append((output, key))
        if not outputs:
            return set()
        blif = Path(workdir) / "miter.blif"
        reduced = Path(workdir) / "reduced.blif"
        blif.write_text("\n".join([".model miter", ".inputs " + " ".join(self.inputs.values()),
                                   ".outputs " + " ".join(name for name, _ in outputs)] + self.lines + [".end", ""]))
        script = f"read_blif {blif}; strash; fraig -C 100000; write_blif {reduced}"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not reduced.is_file():
            fail(f"the equivalence engine failed: {result.stdout[-400:]} {result.stderr[-400:]}")
        constant = set()
        blocks = reduced.read_text().split(".names")
        for block in blocks[1:]:
            lines = [line for line in block.strip().splitlines() if line.strip() != ".end"]
            words = lines[0].split()
            if len(words) == 1 and all(line.strip() == "0" for line in lines[1:]):
                constant.add(words[0])
        return {key for name, key in outputs if name in constant}


# The patch

class Patch:
    def __init__(self, start, new, prefix, ties):
        self.start = start
        self.new = new
        self.prefix = prefix
        self.ties = ties
        self.cells = []
        self.connections = []
        self.rewires = []
        self.copied = {}
        self.counts = {}
        self.start_keys = {register_key(name): name for name in start.instances if start.kind(name) == "register"}
        self.new_registers = {}

    def fresh(self, kind):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        return f"{self.prefix}{kind}_{self.counts[kind]}"

    def start_net(self, net):
        """The start design's net for a cut point of the new netlist."""
        if net.startswith("const:"):
            return None
        driver = self.new.drivers.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            if net not in self.start.drivers:
                return ("port", net)
            return ("start", self.after_port_buffer(net))
        instance, pin = driver[1], driver[2]
        kind = self.new.kind(instance)
        if kind == "register":
            key = register_key(instance)
            if key in self.new_registers:
                return ("new", self.register_output(instance, pin))
            start_name = self.start_keys.get(key)
            if start_name is None:
                fail(f"register {instance} is in neither list")
            start_pins = self.start.instances[start_name][1]
            start_net = start_pins.get(pin)
            if start_net is None:
                fail(f"register {start_name} has no net on {pin}")
            return ("start", start_net)
        if kind == "block":
            if instance not in self.start.instances:
                fail(f"block {instance} is not in the start design")
            start_net = self.start.instances[instance][1].get(pin)
            if start_net is None:
                fail(f"block {instance} has no net on {pin} in the start design")
            return ("start", start_net)
        return None

    def after_port_buffer(self, net):
        """An input port's net, or the net behind the port's own buffer."""
        loads = self.start.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] == "cell":
            instance, pin = loads[0][1], loads[0][2]
            cell_name, pins = self.start.instances[instance]
            cell = self.start.cells[cell_name]
            outputs = [name for name, direction in cell.directions.items() if direction == "output"]
            if len(outputs) == 1 and cell.functions.get(outputs[0]) == pin:
                return pins[outputs[0]]
        return net

    def register_output(self, instance, pin):
        return self.new_registers[register_key(instance)][1].setdefault(pin, self.fresh("net"))

    def copy_net(self, net):
        """The patch's net reference for a net of the new netlist, copying its cone."""
        if net.startswith("const:"):
            name = self.fresh("tie")
            master, pin = self.ties[net[-1]]
            output = self.fresh("net")
            self.cells.append((name, master, f"constant {net[6:]}"))
            self.connections.append((name, pin, ("new", output)))
            return ("new", output)
        if net in self.copied:
            return self.copied[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.copied:
                stack.pop()
                continue
            boundary = self.start_net(current)
            if boundary is not None:
                self.copied[current] = boundary
                stack.pop()
                continue
            _, instance, _ = self.new.drivers[current]
            cell_name, pins = self.new.instances[instance]
            cell = self.new.cells[cell_name]
            inputs = [pins.get(name) for name, direction in cell.directions.items() if direction == "input"]
            missing = [net for net in inputs if net and not net.startswith("const:") and net not in self.copied]
            if missing:
                stack.extend(missing)
                continue
            name = self.fresh("cell")
            self.cells.append((name, cell_name, instance))
            for pin, pin_net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    if pin_net is None:
                        continue
                    reference = ("new", self.fresh("net"))
                    self.copied[pin_net] = reference
                    self.connections.append((name, pin, reference))
                elif direction == "input":
                    if pin_net is None:
                        fail(f"input {pin} of {instance} is open")
                    self.connections.append((name, pin, self.copy_net(pin_net)))
            stack.pop()
        return self.copied[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start layout's netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], metavar="CELL:SCAN_CELL")
    parser.add_argument("--tie-high", required=True, metavar="CELL:PIN")
    parser.add_argument("--tie-low", required=True, metavar="CELL:PIN")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--changed", help="the change's own list of new, removed, renamed and changed registers, to compare")
    parser.add_argument("--force", action="append", default=[], help="copy this register's cone even if equal")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    read_lef_directions(args.lef, cells)
    start = Netlist(args.start, cells, args.top)
    new = Netlist(args.new, cells, args.top)
    twins = dict(pair.split(":") for pair in args.scan_twin)
    report = []

    # Ports
    new_ports = [name for name in new.ports if name not in start.ports]
    gone_ports = [name for name in start.ports if name not in new.ports]
    if gone_ports:
        fail(f"ports removed by the change: {' '.join(gone_ports)}")
    for name in new.ports:
        if name in start.ports and (start.ports[name] != new.ports[name]
                                    or len(start.port_bits[name]) != len(new.port_bits[name])):
            fail(f"port {name} differs in direction or width")

    # Registers: new, removed, and those whose inputs differ
    start_keys = {register_key(name): name for name in start.instances if start.kind(name) == "register"}
    new_keys = {register_key(name): name for name in new.instances if new.kind(name) == "register"}
    added = sorted(key for key in new_keys if key not in start_keys)
    removed = sorted(key for key in start_keys if key not in new_keys)
    # Lines of the list: new NAME, removed NAME, renamed FROZEN ECO, changed NAME PINS, pin ...
    listed = set()
    if args.changed:
        for line in Path(args.changed).read_text().splitlines():
            words = line.split()
            if len(words) < 2 or words[0].startswith("#"):
                continue
            if words[0] in ("new", "removed", "changed"):
                listed.add(register_key(words[1]))
            elif words[0] == "renamed":
                listed.update(register_key(name) for name in words[1:3])

    mask = (1 << SAMPLE_BITS) - 1
    samples = {}
    start_simulator = Simulator(start, samples, mask)
    new_simulator = Simulator(new, samples, mask)

    def differs(start_net, new_net):
        try:
            return start_simulator.net(start_net) != new_simulator.net(new_net)
        except ValueError as error:
            fail(f"simulation: {error}")

    # Pins whose random samples agree are equal only once the miter proves them so;
    # a pin left unproved is taken as changed, which costs cells but never function.
    candidates = []

    changed = {}
    for key in sorted(new_keys):
        if key not in start_keys:
            continue
        start_name, new_name = start_keys[key], new_keys[key]
        start_pins = start.instances[start_name][1]
        new_cell_name, new_pins = new.instances[new_name]
        new_cell = cells[new_cell_name]
        pins = []
        for pin, direction in new_cell.directions.items():
            if direction != "input" or pin in new_cell.clocks:
                continue
            if pin not in start_pins:
                fail(f"register {start_name} has no pin {pin}")
            if key in args.force or differs(start_pins[pin], new_pins.get(pin)):
                pins.append(pin)
            else:
                candidates.append(((key, pin), start_pins[pin], new_pins.get(pin)))
        if pins:
            changed[key] = pins

    changed_ports = []
    for name in new.ports:
        if new.ports[name] != "output" or name in new_ports or name in args.skip_port:
            continue
        for bit in new.port_bits[name]:
            start_driver = start.drivers.get(bit)
            new_driver = new.drivers.get(bit)
            if start_driver is None or new_driver is None:
                fail(f"output {bit} is undriven")
            if differs(bit, bit):
                changed_ports.append(bit)
            else:
                candidates.append((("port", bit), bit, bit))

    changed_blocks = []
    for instance, (cell_name, pins) in new.instances.items():
        if new.kind(instance) != "block":
            continue
        if instance not in start.instances:
            fail(f"block {instance} is new")
        start_pins = start.instances[instance][1]
        for pin, net in pins.items():
            if cells[cell_name].directions.get(pin) != "input" or pin in cells[cell_name].clocks:
                continue
            if differs(start_pins.get(pin), net):
                changed_blocks.append((instance, pin))
            else:
                candidates.append(((instance, pin, "block"), start_pins.get(pin), net))

    with tempfile.TemporaryDirectory() as workdir:
        try:
            proved = Miter().prove(start, new, candidates, workdir)
        except ValueError as error:
            fail(f"miter: {error}")
    unproved = [key for key, _, _ in candidates if key not in proved]
    for key in unproved:
        if key[0] == "port":
            changed_ports.append(key[1])
        elif len(key) == 3:
            changed_blocks.append(key[:2])
        else:
            changed.setdefault(key[0], []).append(key[1])

    # Cones
    ties = {"1": tuple(args.tie_high.split(":")), "0": tuple(args.tie_low.split(":"))}
    patch = Patch(start, new, args.prefix, ties)
    for key in added:
        name = new_keys[key]
        cell_name = new.instances[name][0]
        patch.new_registers[key] = (name, {})
        patch.cells.append((name, twins.get(cell_name, cell_name), "new register"))
    # A new register's clock that a cell of the same name and kind drives in both netlists,
    # such as an instantiated clock mux, is that cell's net in the start design, whose tree
    # the new register joins. Random samples must agree on it.
    def start_clock(net):
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        instance, pin = driver[1], driver[2]
        if instance not in start.instances or start.instances[instance][0] != new.instances[instance][0]:
            return None
        start_net = start.instances[instance][1].get(pin)
        if start_net is None or differs(start_net, net):
            return None
        report.append(f"clock {net} of new registers is {start_net} of {instance} in the start design")
        return ("start", start_net)

    # A new register's clock that also clocks a register of both netlists, such as an
    # inverted clock that synthesis makes anew, is the root of that register's clock tree
    # in the start design, through its buffers.
    def start_buffer_root(net):
        while True:
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell = cells[start.instances[driver[1]][0]]
            inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
            if len(inputs) != 1 or cell.functions.get(driver[2]) != inputs[0]:
                return net
            upstream = start.instances[driver[1]][1].get(inputs[0])
            if upstream is None:
                return net
            net = upstream

    def shared_clock(net):
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        for key in sorted(new_keys):
            if key not in start_keys:
                continue
            new_cell_name, new_pins = new.instances[new_keys[key]]
            for pin in sorted(cells[new_cell_name].clocks):
                if new_pins.get(pin) != net:
                    continue
                start_net = start.instances[start_keys[key]][1].get(pin)
                if start_net is None:
                    continue
                root = start_buffer_root(start_net)
                if differs(root, net):
                    continue
                report.append(f"clock {net} of new registers is {root}, the tree of {start_keys[key]}"
                              " in the start design")
                return ("start", root)
        return None

    for key in added:
        name = new_keys[key]
        cell_name, pins = new.instances[name]
        cell = cells[cell_name]
        for pin, net in pins.items():
            direction = cell.directions.get(pin)
            if direction != "input":
                continue
            if net is None:
                fail(f"input {pin} of the new register {name} is open")
            if pin in cell.clocks:
                patch.connections.append((name, pin, ("clock", start_clock(net) or shared_clock(net)
                                                      or patch.copy_net(net))))
            else:
                patch.connections.append((name, pin, patch.copy_net(net)))
    for key, pins in sorted(changed.items()):
        name = new_keys[key]
        for pin in pins:
            patch.rewires.append((start_keys[key], pin, patch.copy_net(new.instances[name][1][pin])))
    for bit in changed_ports:
        patch.rewires.append(("port", bit, patch.copy_net(bit)))
    for instance, pin in changed_blocks:
        patch.rewires.append((instance, pin, patch.copy_net(new.instances[instance][1][pin])))

    # Outputs of new registers that the cones read; the scan chain takes the others
    for key in added:
        name = new_keys[key]
        for pin, output in sorted(patch.new_registers[key][1].items()):
            patch.connections.append((name, pin, ("new", output)))

    # Tcl data for the engine. Cells take the database's form of an escaped Verilog name,
    # with its brackets escaped, as the start cells have it.
    def cell_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def reference(value):
        kind, net = value
        if kind == "clock":
            return "{clock " + reference(net) + "}"
        return "{" + kind + " {" + net + "}}"

    lines = [f"# Patch from {Path(args.new).name} onto {Path(args.start).name}, written by cone_patch.py",
             "set eco_ports {"]
    for name in new_ports:
        for bit in new.port_bits[name]:
            lines.append(f"    {{{{{bit}}} {new.ports[name]}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name, master, origin in patch.cells:
        lines.append(f"    {{{{{cell_name(name)}}} {master} {{{origin}}}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for name, pin, value in patch.connections:
        lines.append(f"    {{{{{cell_name(name)}}} {pin} {reference(value)}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for name, pin, value in patch.rewires:
        name = name if name == "port" else cell_name(name)
        lines.append(f"    {{{{{name}}} {{{pin}}} {reference(value)}}}")
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for key in removed:
        lines.append(f"    {{{cell_name(start_keys[key])}}}")
    lines.append("}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    gates = sum(1 for _, _, origin in patch.cells if origin != "new register")
    report.append(f"new ports: {sum(len(new.port_bits[name]) for name in new_ports)} bits ({' '.join(new_ports)})")
    report.append(f"registers: {len(added)} new, {len(changed)} changed, {len(removed)} removed, "
                  f"{len(start_keys)} in the start design, {len(new_keys)} in the new netlist")
    report.append(f"outputs changed: {len(changed_ports)}; block inputs changed: {len(changed_blocks)}")
    report.append(f"pins proved equal: {len(proved)} of {len(candidates)} that random samples could not tell apart")
    report.append(f"cells copied: {gates} gates, {len(added)} registers")
    if args.changed:
        found = set(added) | set(changed) | set(removed)
        if listed == found:
            report.append(f"the change's own list names the same {len(found)} registers")
        for key in sorted(listed - found):
            report.append(f"listed but proved unchanged: {key}")
        for key in sorted(found - listed):
            report.append(f"changed but not listed: {key}")
    for key in added:
        report.append(f"new {new_keys[key]}")
    for key, pins in sorted(changed.items()):
        report.append(f"changed {start_keys[key]} {' '.join(pins)}")
    for key in removed:
        report.append(f"removed {start_keys[key]}")
    for bit in changed_ports:
        report.append(f"changed output {bit}")
    for instance, pin in changed_blocks:
        report.append(f"changed block input {instance}/{pin}")
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report[:4]:
        print(f"cone_patch: {line}")


if __name__ == "__main__":
    main()
