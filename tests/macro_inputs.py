#!/usr/bin/env python3
"""No SRAM macro input of a flat gate netlist may follow an asynchronous clear.

A register whose clear or set is live changes its output when rst_n falls,
at any point of the clock period, and at a macro input that can land inside
the setup and hold window of a write edge. Neither RTL simulation nor timing
sees it, so every macro input bit that is not tied off is traced back through
combinational cells to its launch points. A launch point fails when it is a
flop or latch whose RESET_B or SET_B is not tied to a constant, and the cone
fails when it holds a reset net: the reset port, or a net that reaches a live
clear or set through buffers and inverters only. Cells are classified from
the kit's Liberty files. A cell without Liberty may touch only ports and nets
that no other cell uses (IO fillers, bond pads).

    macro_inputs.py NETLIST [--reset-port rst_n] [--show 20]
"""

import argparse
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
from netlist import MACROS, Netlist, NetlistError  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
IO_LIB = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib")
SRAM_LIB_DIR = os.path.join(KIT, "sg13g2_sram", "lib")

MACRO_PREFIX = "RM_IHPSG13_1P_"
MACRO_CLOCKS = {"A_CLK", "A_BIST_CLK"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL macro_inputs: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        value = self.attributes.get(name)
        if value is None:
            return None
        return value.strip().strip('"').strip()

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_NAME = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_.]*)\s*")
# Some of the kit's SRAM files end an attribute at the line break without ';'
LIBERTY_VALUE = re.compile(r'[ \t]*("(?:[^"\\]|\\.)*"|[^;\n{}]*?)[ \t]*(?:;|\r?\n|(?=\}))')
LIBERTY_ARGS = re.compile(r'\(((?:[^()"]|"[^"]*")*)\)\s*')


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty file {path} (is PDK_ROOT set?)")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    root = Group("file", "")
    stack = [root]
    position = 0
    length = len(text)
    while True:
        while position < length and text[position] in " \t\r\n":
            position += 1
        if position >= length:
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced '}}' at offset {position}")
            stack.pop()
            position += 1
            continue
        if text[position] == ";":
            position += 1
            continue
        match = LIBERTY_NAME.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        name = match.group(1)
        position = match.end()
        if position < length and text[position] == ":":
            value = LIBERTY_VALUE.match(text, position + 1)
            if not value:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: attribute {name} has no ';'")
            stack[-1].attributes[name] = value.group(1)
            position = value.end()
        elif position < length and text[position] == "(":
            args = LIBERTY_ARGS.match(text, position)
            if not args:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: unbalanced arguments of {name}")
            position = args.end()
            if position < length and text[position] == "{":
                group = Group(name, args.group(1).strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: expected ':' or '(' after {name}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'()&*|+^]))")


def parse_function(text):
    """Expression tree of a Liberty function: ('var', pin), ('const', v), ('not', e), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read function '{text}'")
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
        position = match.end()
        while position < len(text) and text[position] in " \t":
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() else None
        if token is None:
            raise CheckError(f"function '{text}' ends early")
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = alternative()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function '{text}'")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise CheckError(f"unexpected '{token[1]}' in function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
            elif token is None or token[0] == "op" and token[1] not in ("!", "("):
                return node
            node = ("and", node, exclusive())

    def alternative():
        node = conjunction()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("or", node, conjunction())
        return node

    tree = alternative()
    if index != len(tokens):
        raise CheckError(f"trailing text in function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] != "const":
        variables(tree[1], found)
        variables(tree[2], found)
    return found


def evaluate(tree, values):
    """Value of a tree with 0, 1 or None (unknown) for each variable."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}
        self.functions = {}
        self.asynchronous = set()


def read_cells(library, cells, path):
    widths = {}
    for bus_type in library.children("type"):
        widths[bus_type.args] = int(bus_type.attribute("bit_width") or 0)
    for group in library.children("cell"):
        if not group.args:
            continue
        cell = Cell(group.args)
        for child in group.groups:
            if child.kind in SEQUENTIAL_GROUPS:
                for attribute in ("clear", "preset"):
                    expression = child.attribute(attribute)
                    if expression:
                        cell.asynchronous |= variables(parse_function(expression))
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args.split(","):
                    name = name.strip()
                    direction = child.attribute("direction")
                    if direction == "internal":
                        continue
                    cell.pins[name] = (direction, 1)
                    function = child.attribute("function")
                    three_state = child.attribute("three_state")
                    if direction in ("output", "inout"):
                        cell.functions[name] = (function, three_state, child.attribute("driver_type"))
            elif child.kind == "bus":
                width = widths.get(child.attribute("bus_type"))
                if not width:
                    raise CheckError(f"{path}: bus {child.args} of {cell.name} has no known width")
                cell.pins[child.args] = (child.attribute("direction"), width)
        cell.kind = classify(cell, group)
        cells[cell.name] = cell


def classify(cell, group):
    """sequential, combinational, physical (no signal pin) or None when it cannot tell."""
    if any(child.kind in SEQUENTIAL_GROUPS for child in group.groups):
        return "sequential"
    if not cell.pins:
        return "physical"
    inputs = {pin for pin, (direction, _) in cell.pins.items() if direction in ("input", "inout")}
    for pin, (function, three_state, driver) in cell.functions.items():
        if function is None:
            if cell.pins[pin][0] == "inout" and driver == "bus_hold":
                continue
            return None
        names = variables(parse_function(function))
        if three_state:
            names |= variables(parse_function(three_state))
        if not names <= inputs:
            return None
    return "combinational"


def load_cells(cell_names):
    cells = {}
    for path in (STDCELL_LIB, IO_LIB):
        read_cells(read_liberty(path), cells, path)
    for name in sorted(cell_names):
        if name in cells or not name.startswith(MACRO_PREFIX):
            continue
        paths = sorted(glob.glob(os.path.join(SRAM_LIB_DIR, f"{name}_slow_*.lib")))
        if not paths:
            raise CheckError(f"no Liberty file of macro {name} in {SRAM_LIB_DIR}")
        read_cells(read_liberty(paths[0]), cells, paths[0])
    return cells


# ---------------------------------------------------------------------------
# Netlist and trace
# ---------------------------------------------------------------------------

def cell_names_in(path):
    names = set()
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", open(path).read(), re.M):
        names.add(match.group(1))
    return names


class Tracer:
    def __init__(self, netlist, cells, reset_ports):
        self.netlist = netlist
        self.cells = cells
        self.by_name = None
        self.port_bits = self._port_bits()
        self.problems = []
        self.constants = self._constants()
        self.reset_nets = self._reset_nets(reset_ports)

    def _port_bits(self):
        bits = {}
        for port in self.netlist.ports:
            bus = self.netlist.ranges.get(port)
            if bus is None:
                bits[self.netlist.find(port)] = port
            else:
                step = -1 if bus[0] >= bus[1] else 1
                for i in range(bus[0], bus[1] + step, step):
                    bits[self.netlist.find(f"{port}[{i}]")] = f"{port}[{i}]"
        return bits

    def instance(self, name):
        if self.by_name is None:
            self.by_name = {instance.name: instance for instance in self.netlist.instances}
        return self.by_name[name]

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[0])

    def _constants(self):
        """Nets that hold 0 or 1: literals, tie cells and gates that they decide."""
        constants = {}
        pending = []
        for net in set(self.netlist.drivers) | set(self.netlist.loads):
            if net.startswith("1'b"):
                if net[3] in "01":
                    constants[net] = int(net[3])
                    pending.append(net)
        for instance in self.netlist.instances:
            cell = self.cells[instance.cell]
            if cell.kind != "combinational":
                continue
            for pin, (function, three_state, _) in cell.functions.items():
                if function in ("0", "1") and not three_state:
                    net = self.net_of(instance, pin)
                    if net is not None and net not in constants:
                        constants[net] = int(function)
                        pending.append(net)
        while pending:
            net = pending.pop()
            for instance, _ in self.netlist.loads.get(net, []):
                cell = self.cells[instance.cell]
                if cell.kind != "combinational":
                    continue
                for pin, (function, three_state, _) in cell.functions.items():
                    output = self.net_of(instance, pin)
                    if function is None or three_state or output is None or output in constants:
                        continue
                    tree = parse_function(function)
                    values = {}
                    for name in variables(tree):
                        source = self.net_of(instance, name)
                        if source in constants:
                            values[name] = constants[source]
                    value = evaluate(tree, values)
                    if value is not None:
                        constants[output] = value
                        pending.append(output)
        return constants

    def is_constant(self, net):
        return net is not None and net in self.constants

    def live_asynchronous_pins(self, instance):
        cell = self.cells[instance.cell]
        live = []
        for pin in sorted(cell.asynchronous):
            net = self.net_of(instance, pin)
            if not self.is_constant(net):
                live.append((pin, net))
        return live

    def single_input(self, instance, pin):
        """Input net of a buffer-like output (one variable in its function)."""
        function, three_state, _ = self.cells[instance.cell].functions.get(pin, (None, None, None))
        if function is None or three_state:
            return None
        names = variables(parse_function(function))
        if len(names) != 1:
            return None
        return self.net_of(instance, names.pop())

    def _reset_nets(self, reset_ports):
        nets = {}
        stack = []
        for port in reset_ports:
            found = [net for net, name in self.port_bits.items() if name == port]
            if not found:
                raise CheckError(f"no reset port {port} in the netlist")
            stack.extend((net, f"port {port}") for net in found)
        for instance in self.netlist.instances:
            cell = self.cells[instance.cell]
            if cell.kind != "sequential":
                continue
            for pin, net in self.live_asynchronous_pins(instance):
                if net is not None:
                    stack.append((net, f"{instance.name}.{pin}"))
        while stack:
            net, reason = stack.pop()
            if net in nets:
                continue
            nets[net] = reason
            driver = self.netlist.drivers.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if self.cells[instance.cell].kind == "combinational":
                source = self.single_input(instance, pin)
                if source is not None and not self.is_constant(source):
                    stack.append((source, reason))
        return nets

    def launch_points(self, net):
        """Registers, macros and ports behind a net, and the reset nets on the way."""
        launches = set()
        resets = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.is_constant(current):
                continue
            seen.add(current)
            if current in self.reset_nets:
                resets.add((current, self.reset_nets[current]))
            driver = self.netlist.drivers.get(current)
            if driver is None:
                if current in self.port_bits:
                    launches.add(("port", self.port_bits[current], None))
                else:
                    self.problems.append(f"net {current} has no driver")
                continue
            instance, pin = driver
            cell = self.cells[instance.cell]
            if cell.kind == "sequential":
                launches.add(("register", instance.name, instance.cell))
                continue
            function, three_state, _ = cell.functions[pin.split("[")[0]]
            names = variables(parse_function(function))
            if three_state:
                names |= variables(parse_function(three_state))
            for name in names:
                source = self.net_of(instance, name)
                if source is None:
                    self.problems.append(f"{instance.name} ({instance.cell}) pin {name} is not connected")
                else:
                    stack.append(source)
        return launches, resets


def find_macros(netlist):
    """The design's eleven macros by instance path, and any other macro instance."""
    found = {key: [] for key in MACROS}
    others = []
    for instance in netlist.instances:
        if not instance.cell.startswith(MACRO_PREFIX):
            continue
        name = instance.name.replace("/", ".")
        keys = [key for key, path in MACROS.items() if name == path or name.endswith("." + path)]
        if keys:
            found[keys[0]].append(instance)
        else:
            others.append(instance)
    return found, others


def check(args):
    started = time.time()
    cells = load_cells(cell_names_in(args.netlist))
    netlist = Netlist(args.netlist, {name: cell.pins for name, cell in cells.items()})

    unknown = sorted({instance.cell for instance in netlist.instances if cells[instance.cell].kind is None})
    if unknown:
        raise CheckError(f"cells that are neither combinational nor sequential: {' '.join(unknown)}")

    tracer = Tracer(netlist, cells, args.reset_port)

    # The reader has already refused a cell without Liberty (IO filler, bond
    # pad) on a net that the logic uses
    physical = {}
    for instance in netlist.physical:
        physical[instance.cell] = physical.get(instance.cell, 0) + 1

    kinds = {}
    for instance in netlist.instances:
        kind = cells[instance.cell].kind
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"netlist {args.netlist}")
    print("cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) +
          f", {sum(physical.values())} without Liberty ({' '.join(sorted(physical)) or 'none'})")
    print(f"reset nets: {len(tracer.reset_nets)}, constant nets: {len(tracer.constants)}")

    # Macros
    found, others = find_macros(netlist)
    missing = [key for key, instances in found.items() if len(instances) != 1]
    macros = [instances[0] for key, instances in found.items() if len(instances) == 1] + others

    # Trace every input bit that is not tied
    checked = 0
    tied = 0
    offences = []
    registers = set()
    bad_registers = {}
    ports = set()
    for macro in macros:
        cell = cells[macro.cell]
        macro_checked = 0
        macro_bad = set()
        for pin, (direction, width) in sorted(cell.pins.items()):
            if direction != "input" or pin in MACRO_CLOCKS:
                continue
            bits = macro.pins.get(pin)
            if not bits:
                offences.append(f"{macro.name}.{pin}: not connected")
                macro_bad.add(pin)
                continue
            for position, bit in enumerate(bits):
                pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                net = netlist.find(bit)
                if tracer.is_constant(net):
                    tied += 1
                    continue
                checked += 1
                macro_checked += 1
                launches, resets = tracer.launch_points(net)
                for kind, name, master in sorted(launches, key=lambda entry: entry[:2]):
                    if kind == "port":
                        ports.add(name)
                        continue
                    registers.add(name)
                    for clear_pin, clear_net in tracer.live_asynchronous_pins(tracer.instance(name)):
                        offences.append(f"{macro.name}.{pin_bit}: from {name} ({master}), {clear_pin} on {clear_net or 'no net'}")
                        bad_registers[name] = f"{master}, {clear_pin} on {clear_net or 'no net'}"
                        macro_bad.add(pin_bit)
                for reset_net, reason in sorted(resets):
                    offences.append(f"{macro.name}.{pin_bit}: reset net {reset_net} in its cone (reaches {reason})")
                    macro_bad.add(pin_bit)
        print(f"macro {macro.name} ({macro.cell}): {macro_checked} input pins checked, {len(macro_bad)} reached from a clear or reset")
    for key in missing:
        print(f"macro {key} ({MACROS[key]}): {len(found[key])} instances found")

    if tracer.problems:
        for problem in sorted(set(tracer.problems))[:20]:
            print(f"  {problem}")
        raise CheckError(f"{len(set(tracer.problems))} broken nets in the macro input cones")

    print(f"launch points: {len(registers)} registers, ports {' '.join(sorted(ports)) or 'none'}")
    print(f"macro input pins: {checked} checked, {tied} tied to a constant")
    for line in offences[:args.show]:
        print(f"  {line}")
    if len(offences) > args.show:
        print(f"  ... {len(offences) - args.show} more")
    if bad_registers:
        print(f"registers with a live clear or set behind macro inputs: {len(bad_registers)}")
        for name in sorted(bad_registers)[:args.show]:
            print(f"  {name} ({bad_registers[name]})")
    seconds = time.time() - started

    if missing or others:
        fail(f"{len(macros) - len(others)} of {len(MACROS)} macros found, {len(others)} other macro instances")
    if checked == 0:
        fail("no macro input pin checked")
    if offences:
        pins = len({line.split(": ")[0] for line in offences})
        fail(f"{pins} of {checked} macro input pins reached from an asynchronous clear or reset ({seconds:.0f} s)")
    print(f"PASS macro_inputs: {checked} input pins of {len(macros)} macros, "
          f"launched from {len(registers)} registers without a live clear or set ({seconds:.0f} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--reset-port", action="append")
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    args.reset_port = args.reset_port or ["rst_n"]
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    try:
        check(args)
    except (CheckError, NetlistError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
