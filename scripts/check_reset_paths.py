#!/usr/bin/env python3
# Reset paths into the register handshake

import argparse
import collections
import gzip
import re
import sys


class CheckError(Exception):
    pass


def say(message):
    print(f"reset_paths: {message}", flush=True)


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.pin_flags = collections.defaultdict(set)
        self.groups = {}
        self.gating = False
        self.memory = False
        self.kind = None
        self.arcs = {}
        self.data_pins = set()
        self.clock_pins = set()
        self.outputs = set()

    # Sort the cell into combinational logic, flops, latches, clock gates and macros
    def classify(self):
        inputs = {pin for pin, direction in self.pins.items() if direction == "input"}
        self.outputs = {pin for pin, direction in self.pins.items() if direction == "output"}
        if any(direction not in ("input", "output", "internal") for direction in self.pins.values()):
            raise CheckError(f"cell {self.name} has a pin that is neither input nor output")
        if self.gating:
            self.kind = "gate"
            self.data_pins = {pin for pin in inputs
                              if self.pin_flags[pin] & {"clock_gate_enable_pin", "clock_gate_test_pin"}}
            self.clock_pins = {pin for pin in inputs if "clock_gate_clock_pin" in self.pin_flags[pin]}
            self.outputs = {pin for pin in self.outputs if "clock_gate_out_pin" in self.pin_flags[pin]}
            if not self.data_pins or len(self.clock_pins) != 1 or len(self.outputs) != 1:
                raise CheckError(f"clock gate {self.name} lacks an enable, clock or output pin")
        elif self.memory:
            self.kind = "macro"
        elif "ff" in self.groups or "latch" in self.groups:
            self.kind = "flop" if "ff" in self.groups else "latch"
            group = self.groups["ff" if self.kind == "flop" else "latch"]
            data = ("next_state", "clear", "preset") if self.kind == "flop" else ("data_in", "clear", "preset")
            clock = "clocked_on" if self.kind == "flop" else "enable"
            for attribute in data:
                self.data_pins |= names_in(group.get(attribute, "")) & inputs
            self.clock_pins = names_in(group.get(clock, "")) & inputs
            if not self.data_pins or not self.clock_pins:
                raise CheckError(f"{self.kind} {self.name} has no data or clock pin in its Liberty group")
        elif "statetable" in self.groups:
            self.kind = "state"
        else:
            self.kind = "logic"
            for pin in self.outputs:
                if pin not in self.functions:
                    raise CheckError(f"output {pin} of cell {self.name} has no function")
                used = names_in(self.functions[pin])
                if used - inputs:
                    raise CheckError(f"function of {self.name}/{pin} names {sorted(used - inputs)}")
                self.arcs[pin] = sorted(used)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;?\s*$")
PIN_ATTRIBUTES = {"clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"}
SEQUENTIAL_GROUPS = {"ff", "latch", "statetable"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        in_string = False
        with opener(path, "rt") as channel:
            for number, line in enumerate(channel, 1):
                # Drop the quoted text, which can run over several lines, before counting braces
                starts_in_string = in_string
                code = line
                if in_string or '"' in line:
                    parts = line.split('"')
                    code = "".join(part for index, part in enumerate(parts) if (index % 2 == 0) != in_string)
                    in_string = in_string != (len(parts) % 2 == 0)
                if "{" in code:
                    match = GROUP.match(line)
                    if starts_in_string or not match or code.count("{") != 1 or "}" in code:
                        raise CheckError(f"{path}:{number}: unparsed group line: {line.strip()}")
                    group = match.group(1)
                    argument = match.group(2).strip().strip('"')
                    depth = len(stack)
                    if group == "cell" and depth == 1:
                        if argument in cells:
                            raise CheckError(f"{path}:{number}: cell {argument} defined twice")
                        cell = cells[argument] = Cell(argument)
                    elif cell is not None and depth == 2 and group in ("pin", "bus"):
                        pin = argument
                        cell.pins.setdefault(pin, None)
                    elif cell is not None and depth == 2 and group in SEQUENTIAL_GROUPS:
                        cell.groups[group] = {}
                    elif cell is not None and depth == 2 and group == "memory":
                        cell.memory = True
                    stack.append((group, argument))
                    continue
                if "}" in code:
                    if code.replace("}", "").strip() not in ("", ";") or code.count("}") > len(stack):
                        raise CheckError(f"{path}:{number}: unparsed closing line: {line.strip()}")
                    for _ in range(code.count("}")):
                        group, argument = stack.pop()
                        if group == "cell" and len(stack) == 1:
                            cell = None
                        elif group in ("pin", "bus") and len(stack) == 2:
                            pin = None
                    continue
                if starts_in_string:
                    continue
                if cell is None or ":" not in line:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                name, value = match.groups()
                value = value.strip('"')
                depth = len(stack)
                if depth == 2 and name == "clock_gating_integrated_cell":
                    cell.gating = True
                elif pin is not None and depth >= 3 and stack[2][0] in ("pin", "bus"):
                    if depth == 3 and name == "direction":
                        cell.pins[pin] = value
                    elif depth == 3 and name == "function":
                        if value.endswith("\\"):
                            raise CheckError(f"{path}:{number}: function continues on the next line")
                        cell.functions[pin] = value
                    elif depth == 3 and name in PIN_ATTRIBUTES and value == "true":
                        cell.pin_flags[pin].add(name)
                    elif depth == 4 and stack[2][0] == "bus" and stack[3][0] == "pin" and name == "direction":
                        cell.pins[stack[3][1]] = value
                elif depth == 3 and stack[2][0] in SEQUENTIAL_GROUPS:
                    cell.groups[stack[2][0]][name] = value
        if stack or in_string:
            raise CheckError(f"{path}: a group or string is left open at the end")
    # Keep a cell's fault until the netlist uses the cell
    for cell in cells.values():
        try:
            if any(direction is None for direction in cell.pins.values()):
                raise CheckError(f"cell {cell.name} has a pin without a direction")
            cell.classify()
        except CheckError as error:
            cell.kind = "faulty"
            cell.fault = str(error)
    return cells


# Physical-only cells of the LEFs: every pin is a supply pin
def read_physical(paths):
    physical = set()
    for path in paths:
        macro = None
        uses = []
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    uses = []
                elif len(words) >= 2 and words[0] == "USE" and macro is not None:
                    uses.append(words[1])
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    if uses and all(use in ("POWER", "GROUND") for use in uses):
                        physical.add(macro)
                    macro = None
    return physical


# Verilog netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=#])",
                   re.S)


def tokens_of(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped[1:]))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    return tokens


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path, cells, physical):
        with open(path) as channel:
            self.tokens = tokens_of(channel.read())
        self.position = 0
        self.cells = cells
        self.physical = physical
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.physical_count = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise CheckError(f"netlist: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"netlist: expected a number, found '{value}'")
        return int(value)

    def parse(self):
        self.take("module")
        self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise CheckError(f"netlist: unexpected '{word}' at module level")
        if self.peek()[0] != "end":
            raise CheckError("netlist holds more than one module; the check reads a flat netlist")

    def declaration(self):
        kind = self.name()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.name()
            if kind == "wire" and name in self.ports:
                pass
            else:
                self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = kind
                if kind == "inout":
                    raise CheckError(f"netlist: inout port {name}")
                if kind == "input":
                    for bit in self.bits_of_name(name):
                        self.drive(bit, ("port", name))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits_of_name(self, name):
        if name not in self.widths:
            raise CheckError(f"netlist: net {name} is not declared")
        bits = self.widths[name]
        return [(name, None)] if bits is None else [(name, index) for index in bits]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise CheckError(f"netlist: unsized constant {value}")
            size, digits = value.split("'")
            width = int(size) if size else 32
            return [("const", value)] * width
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if self.widths.get(name) is None:
                raise CheckError(f"netlist: select of scalar or undeclared net {name}")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return self.bits_of_name(name)

    def drive(self, bit, driver):
        if bit[0] == "const":
            raise CheckError("netlist: a constant is driven")
        if bit in self.drivers:
            raise CheckError(f"netlist: net {bit_text(bit)} has two drivers")
        self.drivers[bit] = driver

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.drive(target, ("assign", source))

    def instance(self):
        master = self.name()
        if self.peek()[1] == "#":
            raise CheckError(f"netlist: parameters on an instance of {master}")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        cell = self.cells.get(master)
        if cell is None:
            if master in self.physical and not any(connections.values()):
                self.physical_count += 1
                return
            raise CheckError(f"unknown cell {master} (instance {name})")
        if cell.kind == "faulty":
            raise CheckError(f"instance {name}: {cell.fault}")
        instance = self.instances[name] = Instance(name, master)
        for pin, bits in connections.items():
            direction = cell.pins.get(pin)
            if direction == "input":
                instance.inputs[pin] = bits
            elif direction == "output":
                instance.outputs[pin] = bits
                for bit in bits:
                    self.drive(bit, ("cell", name, pin))
            else:
                raise CheckError(f"instance {name} ({master}) connects pin {pin}, which is not a signal pin")


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Trace one pin back through logic to the flops, gates, macros and ports that drive it
def trace(netlist, instance, pin, starts):
    queue = collections.deque()
    parent = {}
    for bit in instance.inputs.get(pin, []):
        if bit[0] != "const" and bit not in parent:
            parent[bit] = None
            queue.append(bit)
    found = {}
    undriven = []
    while queue:
        bit = queue.popleft()
        driver = netlist.drivers.get(bit)
        if driver is None:
            undriven.append(bit_text(bit))
            continue
        if driver[0] == "port":
            continue
        if driver[0] == "assign":
            steps = [driver[1]]
        else:
            source = netlist.instances[driver[1]]
            cell = netlist.cells[source.master]
            if source.name in starts:
                found.setdefault(f"{source.name}/{driver[2]}", bit)
                continue
            if cell.kind != "logic":
                continue
            steps = []
            for input_pin in cell.arcs[driver[2]]:
                if not source.inputs.get(input_pin):
                    raise CheckError(f"instance {source.name} leaves its {input_pin} pin open")
                steps += source.inputs[input_pin]
        for step in steps:
            if step[0] != "const" and step not in parent:
                parent[step] = bit
                queue.append(step)
    if undriven:
        raise CheckError(f"{instance.name}/{pin}: nets without a driver in its cone: {', '.join(undriven[:5])}")
    paths = {}
    for start, bit in found.items():
        cells = []
        while bit is not None:
            driver = netlist.drivers[bit]
            if driver[0] == "cell" and driver[1] not in starts:
                cells.append(f"{driver[1]} ({netlist.instances[driver[1]].master})")
            bit = parent[bit]
        paths[start] = cells
    return paths


# Find the clock gates ahead of a register's clock pin, through clock buffers and earlier gates
def clock_gates(netlist, instance):
    cell = netlist.cells[instance.master]
    queue = collections.deque(bit for pin in cell.clock_pins for bit in instance.inputs.get(pin, []))
    seen = set()
    gates = []
    while queue:
        bit = queue.popleft()
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise CheckError(f"clock net {bit_text(bit)} of {instance.name} has no driver")
        if driver[0] == "assign":
            queue.append(driver[1])
            continue
        if driver[0] == "port":
            continue
        source = netlist.instances[driver[1]]
        source_cell = netlist.cells[source.master]
        if source_cell.kind == "gate":
            gates.append(source.name)
            queue.extend(bit for pin in source_cell.clock_pins for bit in source.inputs.get(pin, []))
        elif source_cell.kind == "logic":
            queue.extend(bit for pin in source_cell.arcs[driver[2]] for bit in source.inputs.get(pin, []))
        else:
            raise CheckError(f"clock of {instance.name} comes from {source.name} ({source.master})")
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", nargs="+", required=True, help="reset synchronizer prefixes")
    parser.add_argument("--register", nargs="+", required=True, help="NAME=COUNT")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    say(f"netlist {arguments.netlist}")
    cells = read_liberty(arguments.liberty)
    kinds = collections.Counter(cell.kind for cell in cells.values())
    say(f"Liberty: {len(cells)} cells from {len(arguments.liberty)} files ("
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    physical = read_physical(arguments.lef)
    netlist = Netlist(arguments.netlist, cells, physical)
    used = collections.Counter(cells[instance.master].kind for instance in netlist.instances.values())
    say(f"{len(netlist.instances)} instances (" + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
        + f"), {netlist.physical_count} physical-only, {len(netlist.drivers)} driven nets")
    if used["state"]:
        raise CheckError(f"{used['state']} instances of cells with a state table that is not a clock gate")

    # Find the reset synchronizers' output flops
    starts = {}
    for prefix in arguments.start:
        matches = [instance for name, instance in netlist.instances.items()
                   if plain(name).startswith(prefix + ".") and "rst_n_out" in name]
        if len(matches) != 1:
            raise CheckError(f"{len(matches)} output flops of {prefix} found, expected one")
        flop = matches[0]
        if cells[flop.master].kind != "flop":
            raise CheckError(f"{flop.name} is a {cells[flop.master].kind} cell ({flop.master}), not a flop")
        nets = ", ".join(f"{pin} net {bit_text(bit)}" for pin, bits in flop.outputs.items() for bit in bits)
        say(f"start {flop.name} ({flop.master}), {nets}")
        starts[flop.name] = flop

    # Find the handshake registers by name
    registers = []
    expected_total = 0
    for item in arguments.register:
        name, _, count = item.partition("=")
        if not count.isdigit():
            raise CheckError(f"register {item} is not NAME=COUNT")
        pattern = re.compile(re.escape(name) + r"(\[\d+\])?_reg")
        matches = sorted((instance for instance in netlist.instances.values() if pattern.fullmatch(plain(instance.name))),
                         key=lambda instance: natural(instance.name))
        masters = sorted({instance.master for instance in matches})
        pins = sorted({pin for instance in matches for pin in cells[instance.master].data_pins})
        say(f"{name}: {len(matches)} registers (expected {count}), {' '.join(masters)}, data pins {' '.join(pins)}")
        if not matches:
            raise CheckError(f"pattern {name} matches no register")
        if len(matches) != int(count):
            raise CheckError(f"{name}: {len(matches)} registers, expected {count}")
        for instance in matches:
            if cells[instance.master].kind != "flop":
                raise CheckError(f"{instance.name} is a {cells[instance.master].kind} cell ({instance.master})")
        registers += matches
        expected_total += int(count)
    say(f"{len(registers)} handshake registers (expected {expected_total})")

    # Trace every register's data pins and its clock gates' enables
    findings = []
    gates = collections.defaultdict(list)
    for register in registers:
        cell = cells[register.master]
        for pin in sorted(cell.data_pins):
            if pin not in register.inputs:
                raise CheckError(f"{register.name} leaves its {pin} pin open")
            for start, path in trace(netlist, register, pin, starts).items():
                findings.append((start, f"{register.name}/{pin}", path))
        for gate in clock_gates(netlist, register):
            gates[gate].append(register.name)
    for gate, clocked in sorted(gates.items()):
        instance = netlist.instances[gate]
        enables = " ".join(sorted(cells[instance.master].data_pins))
        say(f"clock gate {gate} ({instance.master}, enable pins {enables}) clocks {len(clocked)} handshake registers")
        for pin in sorted(cells[instance.master].data_pins):
            if pin not in instance.inputs:
                raise CheckError(f"clock gate {gate} leaves its {pin} pin open")
            for start, path in trace(netlist, instance, pin, starts).items():
                findings.append((start, f"{gate}/{pin} (clock gate of {clocked[0]} and {len(clocked) - 1} more)", path))

    # Report
    for start, end, path in findings:
        through = ", ".join(path) if path else "no cell"
        say(f"PATH {start} -> {end} through {len(path)} cells: {through}")
    if findings:
        say(f"FAIL, {len(findings)} combinational paths from a reset synchronizer into the handshake")
        return 1
    say(f"PASS, no combinational path from a reset synchronizer to the data pins of {len(registers)} handshake "
        f"registers or the enables of {len(gates)} clock gates")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, UnicodeDecodeError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL, the check stopped: {type(error).__name__}: {error}")
        raise
