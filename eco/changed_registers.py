#!/usr/bin/env python3
"""Registers that an ECO netlist adds, removes, renames or changes against the frozen one."""

import argparse
import hashlib
import re
import sys

VECTOR_BITS = 4096
MASK = (1 << VECTOR_BITS) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class NetlistError(Exception):
    pass


# Liberty cells

def matching_brace(text, start, braces):
    """Index just after the brace that closes the one at start."""
    depth = 0
    for position in braces:
        if position < start:
            continue
        depth += 1 if text[position] == "{" else -1
        if depth == 0:
            return position + 1
    raise NetlistError("unbalanced braces in Liberty")


def top_groups(text, body_start, body_end, braces, kinds=None):
    """Groups that open directly inside one body, of the given kinds (default all)."""
    found = []
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
    position = body_start
    while True:
        match = pattern.search(text, position, body_end)
        if not match:
            return found
        open_brace = match.end() - 1
        close_brace = matching_brace(text, open_brace, braces)
        if kinds is None or match.group(1) in kinds:
            found.append((match.group(1), match.group(2).replace('"', "").strip(), open_brace + 1, close_brace - 1))
        position = close_brace


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    braces = [match.start() for match in re.finditer(r"[{}]", text)]
    libraries = top_groups(text, 0, len(text), braces, ["library"])
    if len(libraries) != 1:
        raise NetlistError("%s: expected one library group" % path)
    _, _, library_start, library_end = libraries[0]
    for _, cell_name, body_start, body_end in top_groups(text, library_start, library_end, braces, ["cell"]):
        groups = top_groups(text, body_start, body_end, braces, ["pin", "ff", "latch", "statetable"])
        pins = {}
        state = []
        for kind, name, start, end in groups:
            if kind == "pin":
                inner = text[start:end]
                for nested in top_groups(text, start, end, braces):
                    inner = inner.replace(text[nested[2]:nested[3]], "")
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
                pins[name] = (direction.group(1) if direction else "input",
                              function.group(1) if function else None)
            elif kind == "statetable":
                state.append((kind, name.split(",")[-1].split()))
            else:
                state.append((kind, [word.strip() for word in name.split(",")]))
        cells[cell_name] = {"pins": pins, "state": state}


# Liberty functions

def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise NetlistError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError("cannot read function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise NetlistError("cannot read function %r" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# Structural netlist

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    tokens = []
    for match in pattern.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("const", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("number", match.group(4)))
        else:
            tokens.append(("punct", match.group(5)))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError("unknown constant %s" % text)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        self.read(open(path).read())

    def read(self, text):
        tokens = tokenize(text)
        position = 0
        modules = sum(1 for token in tokens if token == ("name", "module"))
        if modules != 1:
            raise NetlistError("%s: expected one flat module, found %d" % (self.path, modules))

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise NetlistError("%s: expected %r, found %r" % (self.path, value, tokens[position][1]))
            position += 1

        def bits_of(name):
            if name in self.widths:
                low, high = self.widths[name]
                step = 1 if high >= low else -1
                return ["%s[%d]" % (name, bit) for bit in range(high, low - step, -step)]
            return [name]

        def reference():
            """Bits of one connection, most significant first."""
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                result = []
                while tokens[position][1] != "}":
                    result += reference()
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return result
            position += 1
            if kind == "const":
                return constant_bits(value)
            if kind != "name":
                raise NetlistError("%s: unexpected %r in a connection" % (self.path, value))
            if tokens[position][1] == "[":
                position += 1
                high = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ":":
                    low = int(tokens[position + 1][1])
                    position += 2
                    expect("]")
                    step = 1 if high >= low else -1
                    return ["%s[%d]" % (value, bit) for bit in range(high, low - step, -step)]
                expect("]")
                return ["%s[%d]" % (value, high)]
            return bits_of(value)

        expect("module")
        self.top = tokens[position][1]
        while tokens[position][1] != ";":
            position += 1
        position += 1

        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position][1] == "[":
                    span = (int(tokens[position + 3][1]), int(tokens[position + 1][1]))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if span:
                        self.widths[name] = span
                    if keyword == "input":
                        self.inputs += bits_of(name)
                    elif keyword == "output":
                        self.outputs += bits_of(name)
                    elif keyword == "inout":
                        raise NetlistError("%s: inout port %s" % (self.path, name))
                    if tokens[position][1] == ";":
                        position += 1
                        break
                    expect(",")
            elif keyword == "assign":
                raise NetlistError("%s: assign statements are not read" % self.path)
            else:
                cell = keyword
                position += 1
                if tokens[position][1] == "#":
                    raise NetlistError("%s: parameters on %s" % (self.path, cell))
                name = tokens[position][1]
                position += 1
                expect("(")
                connections = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    bits = reference() if tokens[position][1] != ")" else []
                    expect(")")
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections["%s[%d]" % (pin, index)] = bit
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances.append((cell, name, connections))


# Functions of every endpoint

def key_of(instance):
    return REGISTER_SUFFIX.sub("", instance)


def boundary_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(VECTOR_BITS // 8), "little")


class Design:
    """Each register, cell state and macro output is a free input, named by its
    instance without the register suffix, so both netlists share their values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.endpoints = {}
        self.undriven = set()
        self.build()

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise NetlistError("%s: a constant is driven by %s" % (self.netlist.path, driver))
        if net in self.drivers:
            raise NetlistError("%s: net %s has two drivers" % (self.netlist.path, net))
        self.drivers[net] = driver

    def build(self):
        for port in self.netlist.inputs:
            self.drive(port, ("free", "port " + port))

        macros = []
        for cell, name, connections in self.netlist.instances:
            if cell not in self.cells:
                macros.append((cell, name, connections))
                continue
            library = self.cells[cell]
            for pin in connections:
                if pin not in library["pins"]:
                    raise NetlistError("%s: %s has no pin %s" % (self.netlist.path, cell, pin))
            # A flip-flop's or latch's second state name is its complement.
            state_names = {}
            for kind, words in library["state"]:
                for index, word in enumerate(words):
                    state_names[word] = kind != "statetable" and index == 1
            for pin, (direction, function) in library["pins"].items():
                if direction != "output" or pin not in connections:
                    continue
                if function is None and not library["state"]:
                    raise NetlistError("%s: output %s of %s has no function" % (self.netlist.path, pin, cell))
                tree = parse_function(function) if function is not None else None
                if not library["state"]:
                    self.drive(connections[pin], ("gate", tree, connections, library))
                elif tree is not None and variables(tree) <= set(state_names):
                    self.drive(connections[pin], ("state", key_of(name), tree, state_names))
                else:
                    self.drive(connections[pin], ("free", "%s/%s" % (key_of(name), pin)))
            if library["state"]:
                inputs = [pin for pin, (direction, _) in library["pins"].items()
                          if direction == "input" and pin in connections]
                if any(kind == "ff" or kind == "latch" for kind, _ in library["state"]):
                    self.registers[key_of(name)] = (name, cell)
                for pin in inputs:
                    self.endpoints["%s/%s" % (key_of(name), pin)] = connections[pin]

        # Macro pins take their direction from the net: a pin on a net that something
        # else drives is an input, and any other pin drives its net.
        for cell, name, connections in macros:
            for pin, net in connections.items():
                if net.startswith("1'b") or net in self.drivers:
                    self.endpoints["%s/%s" % (name, pin)] = net
        for cell, name, connections in macros:
            for pin, net in connections.items():
                if not net.startswith("1'b") and net not in self.drivers:
                    self.drive(net, ("free", "%s/%s" % (name, pin)))

        for port in self.netlist.outputs:
            self.endpoints["port " + port] = port

    def values(self):
        memo = {}
        return {endpoint: self.value(net, memo) for endpoint, net in self.endpoints.items()}

    def value(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.undriven.add(current)
                memo[current] = 0
                stack.pop()
                continue
            if driver[0] == "free":
                memo[current] = boundary_value(driver[1])
                stack.pop()
                continue
            if driver[0] == "state":
                state = boundary_value(driver[1])
                memo[current] = evaluate(driver[2], {word: state ^ MASK if complement else state
                                                     for word, complement in driver[3].items()})
                stack.pop()
                continue
            _, tree, connections, _ = driver
            pending = [connections[pin] for pin in variables(tree) if connections.get(pin) not in memo]
            missing = [pin for pin in variables(tree) if pin not in connections]
            if missing:
                raise NetlistError("%s: pins %s of the driver of %s are open" % (self.netlist.path, missing, current))
            if pending:
                if current in open_nets:
                    raise NetlistError("%s: combinational loop through %s" % (self.netlist.path, current))
                open_nets.add(current)
                stack.extend(pending)
                continue
            memo[current] = evaluate(tree, {pin: memo[connections[pin]] for pin in variables(tree)})
            open_nets.discard(current)
            stack.pop()
        return memo[net]


# Comparison

def compare(frozen, eco):
    frozen_values = frozen.values()
    eco_values = eco.values()
    lines = []
    counts = {"new": 0, "changed": 0, "renamed": 0, "removed": 0, "kept": 0}

    def pins_of(key, values):
        prefix = key + "/"
        return {endpoint[len(prefix):]: value for endpoint, value in values.items() if endpoint.startswith(prefix)}

    for key in sorted(set(frozen.registers) | set(eco.registers)):
        if key not in frozen.registers:
            lines.append("new %s" % eco.registers[key][0])
            counts["new"] += 1
            continue
        if key not in eco.registers:
            lines.append("removed %s" % frozen.registers[key][0])
            counts["removed"] += 1
            continue
        frozen_pins = pins_of(key, frozen_values)
        eco_pins = pins_of(key, eco_values)
        differing = sorted(pin for pin in set(frozen_pins) | set(eco_pins)
                           if frozen_pins.get(pin) != eco_pins.get(pin))
        frozen_name = frozen.registers[key][0]
        eco_name = eco.registers[key][0]
        if frozen_name != eco_name:
            lines.append("renamed %s %s" % (frozen_name, eco_name))
            counts["renamed"] += 1
        if differing:
            lines.append("changed %s %s" % (eco_name, ",".join(differing)))
            counts["changed"] += 1
        elif frozen_name == eco_name:
            counts["kept"] += 1

    # other endpoints: macro and clock-gate inputs, output ports
    register_keys = set(frozen.registers) | set(eco.registers)
    pin_counts = {"new": 0, "changed": 0, "removed": 0}
    for endpoint in sorted(set(frozen_values) | set(eco_values)):
        if endpoint.rsplit("/", 1)[0] in register_keys:
            continue
        if endpoint not in frozen_values:
            status = "new"
        elif endpoint not in eco_values:
            status = "removed"
        elif frozen_values[endpoint] != eco_values[endpoint]:
            status = "changed"
        else:
            continue
        lines.append("pin %s %s" % (status, endpoint))
        pin_counts[status] += 1
    return lines, counts, pin_counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        frozen = Design(Netlist(arguments.frozen), cells)
        eco = Design(Netlist(arguments.eco), cells)
        lines, counts, pin_counts = compare(frozen, eco)
    except (NetlistError, OSError) as error:
        sys.exit("changed_registers: %s" % error)

    for design in (frozen, eco):
        if design.undriven:
            sys.exit("changed_registers: %s: undriven nets read by logic, such as %s"
                     % (design.netlist.path, sorted(design.undriven)[0]))

    summary = ", ".join("%s %d" % item for item in counts.items())
    pin_summary = ", ".join("%s %d" % item for item in pin_counts.items())
    with open(arguments.output, "w") as output:
        output.write("# Registers of the ECO netlist against the frozen one, by eco/changed_registers.py\n")
        output.write("# frozen %s\n# eco %s\n" % (arguments.frozen, arguments.eco))
        output.write("# registers: %s; other inputs: %s\n" % (summary, pin_summary))
        output.write("# new NAME | removed NAME | renamed FROZEN ECO | changed NAME PINS | pin STATUS INSTANCE/PIN\n")
        for line in lines:
            output.write(line + "\n")
    print("%s: registers %s; other inputs %s" % (arguments.output, summary, pin_summary))


if __name__ == "__main__":
    main()
