#!/usr/bin/env python3
"""Apply a hand-written metal delta (new gates, moved load pins) to a structural Verilog netlist."""

import argparse
import json
import re
import sys

from changed_registers import NetlistError, read_liberty

# The spare kinds and the kit's cells that the layout maps them onto
SPARE_CELLS = {
    "inv1": "sg13g2_inv_1",
    "inv2": "sg13g2_inv_2",
    "buf2": "sg13g2_buf_2",
    "buf4": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "nand4": "sg13g2_nand4_1",
    "nor4": "sg13g2_nor4_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_sdfrbpq_1",
}

# A gate's input is the output pin that drives it (pin:), a new net of the delta (net:), the
# net on any pin (netof:), the clock of a register (clock:, which in the layout stays the
# spare's own leaf of that clock's tree) or a constant (tie:0, tie:1, which in the layout
# stays on the spare's tie). A load names its new net as net: or netof:, and what drives it
# now: pin:, tree: (that output through buffers alone), netof: or tie:.

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\s+|.", re.S)


class DeltaError(Exception):
    pass


def plain(name):
    """A Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


# Netlist with the place of every connection

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin -> (net text or None, first token, last token)


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
                       if not match.group(0).isspace() and not match.group(0).startswith(("//", "/*"))]
        self.instances = {}
        self.nets = set()
        self.module_end = None
        self.first_instance = None
        self.read(top)

    def read(self, top):
        position = 0
        inside = False
        while position < len(self.tokens):
            if self.tokens[position][0] == "endmodule":
                if inside:
                    self.module_end = self.tokens[position][1]
                inside = False
                position += 1
                continue
            statement_end = self.statement_end(position)
            words = [token for token, _ in self.tokens[position:statement_end]]
            if words[0] == "module":
                inside = words[1] == top and self.module_end is None
            elif not inside:
                pass
            elif words[0] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"):
                self.nets.update(plain(word) for word in words[1:] if self.is_name(word))
            else:
                self.read_instances(position, statement_end)
            position = statement_end + 1
        if self.module_end is None:
            raise DeltaError("module %s not found" % top)

    def statement_end(self, position):
        while position < len(self.tokens):
            token = self.tokens[position][0]
            if token == ";":
                return position
            if token == "endmodule":
                break
            position += 1
        raise DeltaError("a statement has no end near %s" % self.tokens[position - 1][0])

    @staticmethod
    def is_name(word):
        return word.startswith("\\") or (re.match(r"[A-Za-z_]", word) and word not in ("reg", "signed"))

    def read_instances(self, start, end):
        tokens = self.tokens
        cell = tokens[start][0]
        position = start + 1
        if tokens[position][0] == "#":
            raise DeltaError("parameters on instance of %s are not read" % cell)
        while position < end:
            name = plain(tokens[position][0])
            if tokens[position + 1][0] != "(":
                raise DeltaError("cannot read the instance %s of %s" % (name, cell))
            instance = Instance(cell, name)
            if self.first_instance is None:
                self.first_instance = tokens[start][1]
            position += 2
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                if tokens[position][0] != "." or tokens[position + 2][0] != "(":
                    raise DeltaError("instance %s connects a pin by order, which is not read" % name)
                pin = tokens[position + 1][0]
                first = position + 3
                depth = 1
                last = first
                while True:
                    if tokens[last][0] == "(":
                        depth += 1
                    elif tokens[last][0] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    last += 1
                connection = " ".join(token for token, _ in tokens[first:last]) or None
                instance.pins[pin] = (connection, first, last)
                position = last + 1
            if name in self.instances:
                raise DeltaError("instance %s appears twice" % name)
            self.instances[name] = instance
            position += 1
            if position < end and tokens[position][0] == ",":
                position += 1


# Delta

def read_delta(path):
    try:
        delta = json.load(open(path))
    except (OSError, ValueError) as error:
        raise DeltaError("cannot read %s: %s" % (path, error))
    keys = {"comment", "gates", "loads"} | ({"scan"} if isinstance(delta, dict) and "scan" in delta else set())
    expect_keys(delta, keys, "the delta")
    # Scan links join spare flops to a chain in the layout; the synthesized netlist has no
    # scan, so they are only checked for their form here.
    for link in delta.get("scan", []):
        expect_keys(link, {"gate", "after"}, "scan link %s" % link)
        expect_text(link.values())
        if link["gate"] not in {gate["name"] for gate in delta["gates"]}:
            raise DeltaError("scan link: %s is no gate of the delta" % link["gate"])
    if not isinstance(delta["gates"], list) or not isinstance(delta["loads"], list):
        raise DeltaError("gates and loads must be lists")
    for gate in delta["gates"]:
        # near: an instance whose place the layout picks the spare by, in place of the pins'
        keys = {"name", "kind", "inputs", "output"}
        if isinstance(gate, dict) and "near" in gate:
            keys.add("near")
        expect_keys(gate, keys, "gate %s" % gate)
        expect_keys(gate["output"], {"pin", "net"}, "output of gate %s" % gate["name"])
        if not isinstance(gate["inputs"], dict):
            raise DeltaError("inputs of gate %s must be a map" % gate["name"])
        expect_text([gate["name"], gate["kind"], *gate["output"].values(), *gate["inputs"], *gate["inputs"].values()])
    for load in delta["loads"]:
        expect_keys(load, {"pin", "net", "was"}, "load %s" % load)
        expect_text(load.values())
    return delta


def expect_text(values):
    for value in values:
        if not isinstance(value, str):
            raise DeltaError("%r is not a string" % (value,))


def expect_keys(item, keys, what):
    if not isinstance(item, dict) or set(item) != keys:
        raise DeltaError("%s must have exactly the keys %s" % (what, ", ".join(sorted(keys))))


def split_pin(reference):
    instance, slash, pin = reference.rpartition("/")
    if not slash or not instance or not pin:
        raise DeltaError("%s is not INSTANCE/PIN" % reference)
    return plain(instance), pin


def cell_pin(cells, netlist, reference):
    """The instance, its cell's Liberty record and the pin of INSTANCE/PIN."""
    name, pin = split_pin(reference)
    instance = netlist.instances.get(name)
    if instance is None:
        raise DeltaError("%s: no instance %s in the netlist" % (reference, name))
    cell = cells.get(instance.cell)
    if cell is None:
        raise DeltaError("%s: no Liberty for cell %s" % (reference, instance.cell))
    if pin not in cell["pins"]:
        raise DeltaError("%s: cell %s has no pin %s" % (reference, instance.cell, pin))
    return instance, cell, pin


def pin_net(netlist, cells, reference):
    """The net or constant on INSTANCE/PIN."""
    instance, _, pin = cell_pin(cells, netlist, reference)
    net = instance.pins.get(pin, (None,))[0]
    if net is None:
        raise DeltaError("%s is not connected" % reference)
    return net


def constant(value):
    if value not in ("0", "1"):
        raise DeltaError("tie:%s is not tie:0 or tie:1" % value)
    return "1'b%s" % value


def tie_value(netlist, cells, net):
    """0 or 1 where a tie cell drives NET, else None."""
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, (pin_net_name, _, _) in instance.pins.items():
            if pin_net_name == net and pin in cell["pins"] and cell["pins"][pin][0] == "output":
                function = (cell["pins"][pin][1] or "").strip("() ")
                return function if function in ("0", "1") else None
    return None


def tree_root(netlist, cells, net):
    """The output that drives NET, followed back through buffers."""
    drivers = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, (pin_net_name, _, _) in instance.pins.items():
            if pin in cell["pins"] and cell["pins"][pin][0] == "output" and pin_net_name is not None:
                drivers[pin_net_name] = (instance, cell)
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, cell = drivers[net]
        if not is_buffer(cell):
            outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
            return "%s/%s" % (instance.name, outputs[0])
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        net = instance.pins[inputs[0]][0]
    return None


def is_buffer(cell):
    functions = [function for direction, function in cell["pins"].values() if direction == "output"]
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    return len(inputs) == 1 and len(functions) == 1 and functions[0] is not None \
        and functions[0].strip("() ") == inputs[0]


def resolve(delta, netlist, cells):
    """Check every reference of the delta; return the new gates' connections and the moved loads."""
    new_names = set()
    new_nets = {}
    for gate in delta["gates"]:
        name, kind, output = gate["name"], gate["kind"], gate["output"]
        if kind not in SPARE_CELLS:
            raise DeltaError("gate %s: kind %s is not a spare kind" % (name, kind))
        for new_name in (name, output["net"]):
            if not SIMPLE_NAME.match(new_name):
                raise DeltaError("gate %s: %s is not a plain name" % (name, new_name))
        if name in netlist.instances or name in new_names:
            raise DeltaError("gate %s: the name is taken" % name)
        if output["net"] in netlist.nets or output["net"] in new_nets:
            raise DeltaError("gate %s: net %s is taken" % (name, output["net"]))
        if "near" in gate and plain(gate["near"]) not in netlist.instances:
            raise DeltaError("gate %s: no instance %s in the netlist to be near" % (name, gate["near"]))
        new_names.add(name)
        new_nets[output["net"]] = name

    gates = []
    used = set()
    for gate in delta["gates"]:
        name, kind = gate["name"], gate["kind"]
        cell_name = SPARE_CELLS[kind]
        pins = cells[cell_name]["pins"]
        outputs = {pin for pin, (direction, _) in pins.items() if direction == "output"}
        inputs = {pin for pin, (direction, _) in pins.items() if direction == "input"}
        if {gate["output"]["pin"]} != outputs:
            raise DeltaError("gate %s: %s has the output %s" % (name, cell_name, ", ".join(sorted(outputs))))
        if set(gate["inputs"]) != inputs:
            raise DeltaError("gate %s: %s has the inputs %s" % (name, cell_name, ", ".join(sorted(inputs))))
        connections = {gate["output"]["pin"]: gate["output"]["net"]}
        for pin, source in sorted(gate["inputs"].items()):
            kind_of_source, _, reference = source.partition(":")
            if kind_of_source == "net":
                if reference not in new_nets:
                    raise DeltaError("gate %s: no gate of the delta drives net %s" % (name, reference))
                connections[pin] = reference
                used.add(reference)
            elif kind_of_source in ("netof", "clock"):
                connections[pin] = pin_net(netlist, cells, reference)
            elif kind_of_source == "tie":
                connections[pin] = constant(reference)
            elif kind_of_source == "pin":
                instance, cell, driver_pin = cell_pin(cells, netlist, reference)
                if cell["pins"][driver_pin][0] != "output":
                    raise DeltaError("gate %s: %s is not an output" % (name, reference))
                if is_buffer(cell):
                    raise DeltaError("gate %s: %s is a buffer's output, which the layout may remove" % (name, reference))
                net = instance.pins.get(driver_pin, (None,))[0]
                if net is None:
                    raise DeltaError("gate %s: %s drives no net" % (name, reference))
                if "'" in net or "{" in net:
                    raise DeltaError("gate %s: %s is connected to %s, not to a net" % (name, reference, net))
                connections[pin] = net
            else:
                raise DeltaError("gate %s: input %s must start with pin:, net:, netof:, clock: or tie:"
                                 % (name, source))
        gates.append((name, cell_name, connections, gate["output"]["net"]))

    moves = {}
    for load in delta["loads"]:
        kind_of_net, _, net_reference = load["net"].partition(":")
        if kind_of_net == "netof":
            target = pin_net(netlist, cells, net_reference)
            if "'" in target or "{" in target:
                raise DeltaError("load %s: %s is on %s, not on a net" % (load["pin"], net_reference, target))
        elif kind_of_net == "net":
            target = net_reference
            if target not in new_nets:
                raise DeltaError("load %s: no gate of the delta drives net %s" % (load["pin"], target))
        else:
            target = load["net"]
            if target not in new_nets:
                raise DeltaError("load %s: no gate of the delta drives net %s" % (load["pin"], target))
        instance, cell, pin = cell_pin(cells, netlist, load["pin"])
        if cell["pins"][pin][0] != "input":
            raise DeltaError("load %s: not an input" % load["pin"])
        if pin not in instance.pins or instance.pins[pin][0] is None:
            raise DeltaError("load %s: the pin is not connected" % load["pin"])
        present = instance.pins[pin][0]
        kind_of_was, _, was = load["was"].partition(":")
        if kind_of_was == "pin":
            driver, driver_cell, driver_pin = cell_pin(cells, netlist, was)
            if driver_cell["pins"][driver_pin][0] != "output":
                raise DeltaError("load %s: %s is not an output" % (load["pin"], load["was"]))
            if driver.pins.get(driver_pin, (None,))[0] != present:
                raise DeltaError("load %s: the pin is not on the net of %s" % (load["pin"], load["was"]))
        elif kind_of_was == "tree":
            root = tree_root(netlist, cells, present)
            if root is None or root != "%s/%s" % split_pin(was):
                raise DeltaError("load %s: the pin is driven from %s, not from %s" % (load["pin"], root, was))
        elif kind_of_was == "netof":
            if pin_net(netlist, cells, was) != present:
                raise DeltaError("load %s: the pin is not on the net of %s" % (load["pin"], was))
        elif kind_of_was == "tie":
            if present != constant(was) and tie_value(netlist, cells, present) != was:
                raise DeltaError("load %s: the pin is on %s, not on %s" % (load["pin"], present, constant(was)))
        else:
            raise DeltaError("load %s: was must be pin:, tree:, netof: or tie:" % load["pin"])
        if present == target:
            raise DeltaError("load %s: the pin is already on %s" % (load["pin"], target))
        key = (instance.name, pin)
        if key in moves:
            raise DeltaError("load %s: moved twice" % load["pin"])
        moves[key] = target
        used.add(target)

    for net, name in new_nets.items():
        if net not in used:
            raise DeltaError("gate %s: net %s has no load" % (name, net))
    return gates, moves


# Loops through the changed netlist

def check_loops(gates, moves, netlist, cells):
    """Fail on a combinational loop through a new gate, in the netlist with the delta."""
    sources = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None or cell["state"]:
            continue
        inputs = []
        outputs = []
        for pin, (net, _, _) in instance.pins.items():
            if net is None or pin not in cell["pins"]:
                continue
            net = moves.get((instance.name, pin), net)
            (outputs if cell["pins"][pin][0] == "output" else inputs).append(net)
        for net in outputs:
            sources[net] = inputs
    for _, cell_name, connections, output in gates:
        if cells[cell_name]["state"]:
            continue
        sources[output] = [net for net in connections.values() if net != output]

    # depth-first search back from each new net; a net met again while open closes a loop
    done = set()
    for _, _, _, output in gates:
        if output in done:
            continue
        opened = {output}
        path = [output]
        stack = [iter(sources.get(output, []))]
        while stack:
            net = next(stack[-1], None)
            if net is None:
                stack.pop()
                finished = path.pop()
                opened.discard(finished)
                done.add(finished)
                continue
            if net in opened:
                raise DeltaError("loop: %s" % " <- ".join(path[path.index(net):] + [net]))
            if net in done or net not in sources:
                continue
            opened.add(net)
            path.append(net)
            stack.append(iter(sources[net]))


# Writing

def write(netlist, gates, moves, delta_path):
    edits = []
    for (name, pin), net in moves.items():
        _, first, last = netlist.instances[name].pins[pin]
        start = netlist.tokens[first][1]
        end = netlist.tokens[last][1]
        edits.append((start, end, net + (" " if net.startswith("\\") else "")))
    declarations = "".join("  wire %s;\n" % output for _, _, _, output in gates)
    line_start = netlist.text.rfind("\n", 0, netlist.first_instance) + 1
    edits.append((line_start, line_start, declarations))
    body = ["  // metal delta (%s)\n" % delta_path.rsplit("/", 1)[-1]]
    for name, cell_name, connections, _ in gates:
        # an escaped name ends at white space, so one is kept before the bracket
        pins = ",\n".join("    .%s(%s%s)" % (pin, net, " " if net.startswith("\\") else "")
                          for pin, net in connections.items())
        body.append("  %s %s (\n%s\n  );\n" % (cell_name, name, pins))
    line_start = netlist.text.rfind("\n", 0, netlist.module_end) + 1
    edits.append((line_start, line_start, "".join(body)))
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--delta", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        missing = sorted(set(SPARE_CELLS.values()) - set(cells))
        if missing:
            raise DeltaError("no Liberty for %s" % ", ".join(missing))
        netlist = Netlist(open(arguments.netlist).read(), arguments.top)
        delta = read_delta(arguments.delta)
        gates, moves = resolve(delta, netlist, cells)
        check_loops(gates, moves, netlist, cells)
        text = write(netlist, gates, moves, arguments.delta)
    except (DeltaError, NetlistError, OSError) as error:
        print("delta refused: %s" % error)
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    kinds = {}
    for gate in delta["gates"]:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    print("delta applied: %d gates (%s), %d loads moved" % (
        len(gates), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), len(moves)))
    for (name, pin), net in sorted(moves.items()):
        print("  %s/%s: %s -> %s" % (name, pin, netlist.instances[name].pins[pin][0], net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
