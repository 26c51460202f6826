#!/usr/bin/env python3
# Plankton-DIR ECO netlist tools

import argparse
import glob
import itertools
import gzip
import random
import re
import sys

LIB_DIR = "platforms/asap7/lib/NLDM"
STATE_MASTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
CHUNK = 1024
# Each chunk of patterns holds the inputs at its own probability of a one, so that rare
# conditions (a small counter, a full queue) are reached as well
WEIGHTS = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"),
           (8, "and"), (8, "or")]
WIDTH = CHUNK * len(WEIGHTS)
MASK = (1 << WIDTH) - 1


def say(message):
    print(message, flush=True)


# Liberty pins and functions

def read_liberty(flow_home):
    cells = {}
    files = glob.glob(f"{flow_home}/{LIB_DIR}/asap7sc7p5t_*_SS_*.lib*")
    files += glob.glob(f"{flow_home}/{LIB_DIR}/fakeram_*.lib")
    cell = pin = None
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = cell.setdefault(match.group(2), {"direction": None, "function": None})
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    pin["function"] = match.group(1)
    say(f"Liberty: {len(cells)} cells from {len(files)} files")
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression.strip())
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# Structural Verilog as written by Yosys and OpenROAD

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", channel.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.aliases = {}
        self.instances = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.next() != "module":
            pass
        self.module = strip(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.next()
                    low = int(self.next())
                    self.next()
                    width = (high, low)
                while True:
                    name = strip(self.next())
                    if width:
                        self.ranges[name] = width
                    if token != "wire":
                        self.ports[name] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.next()
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = token
                name = strip(self.next())
                self.next()
                pins = {}
                while self.peek() != ")":
                    if self.next() == ",":
                        continue
                    pin = self.next()
                    self.next()
                    bits = [] if self.peek() == ")" else self.expression()
                    self.next()
                    pins[pin] = bits
                self.next()
                self.next()
                self.instances[name] = (master, pins)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = strip(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.next()
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases and seen < 100:
            bit = self.aliases[bit]
            seen += 1
        return bit

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# Cut the netlist at every register, clock gate and macro
# Each state element's data inputs become outputs named INSTANCE/PIN and its outputs become inputs
# of that name, so that two netlists compare register by register as combinational logic.

class Graph:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.gates = {}
        self.sources = {}
        self.endpoints = {}
        self.state = {}
        self.idle = idle_spares(netlist, liberty)
        for name, kind in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if kind == "input":
                    self.sources[bit] = bit
                else:
                    self.endpoints[bit] = netlist.resolve(bit)
        for name, (master, pins) in netlist.instances.items():
            cell = liberty.get(master)
            if cell is None:
                if pins:
                    sys.exit(f"no Liberty cell {master} for {name}")
                continue
            if name in self.idle and not STATE_MASTER.match(master):
                continue
            connections = {}
            for pin, bits in pins.items():
                bits = [netlist.resolve(bit) for bit in bits]
                if pin not in cell:
                    sys.exit(f"{master} has no pin {pin}")
                for index, bit in enumerate(reversed(bits)):
                    key = pin if len(bits) == 1 and pin not in BUS_PINS else f"{pin}[{index}]"
                    connections[key] = (cell[pin]["direction"], bit)
            if STATE_MASTER.match(master):
                # An idle spare flop only drives the chain, so its output stays a source but it is
                # no register of the design
                if name not in self.idle:
                    self.state[name] = (master, connections)
                for key, (direction, bit) in connections.items():
                    if key in CLOCK_PINS or (master.startswith("SDF") and key in SCAN_PINS):
                        continue
                    if direction == "output":
                        if key != "GCLK":
                            self.sources[bit] = f"{name}/{key}"
                            self.drivers[bit] = (name, key)
                    elif name not in self.idle:
                        self.endpoints[f"{name}/{key}"] = bit
                        self.loads.setdefault(bit, []).append((name, key))
                continue
            inputs = {}
            outputs = {}
            for key, (direction, bit) in connections.items():
                if direction == "output":
                    outputs[key] = (bit, cell[key]["function"])
                    self.drivers[bit] = (name, key)
                else:
                    inputs[key] = bit
                    self.loads.setdefault(bit, []).append((name, key))
            self.gates[name] = (master, inputs, outputs)

    def signatures(self, held=None, seed=""):
        values = {}
        for bit, label in self.sources.items():
            if held and bit in held:
                values[bit] = held[bit]
                continue
            generator = random.Random(label + seed)
            value = 0
            for count, operation in WEIGHTS:
                chunk = generator.getrandbits(CHUNK)
                for _ in range(count - 1):
                    other = generator.getrandbits(CHUNK)
                    chunk = chunk & other if operation == "and" else chunk | other
                value = (value << CHUNK) | chunk
            values[bit] = value
        values["1'b0"] = 0
        values["1'b1"] = MASK
        compiled = {}
        waiting = {}
        ready = []
        for name, (master, inputs, outputs) in self.gates.items():
            missing = {bit for bit in inputs.values() if bit not in values}
            if missing:
                waiting[name] = missing
            else:
                ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for bit in missing:
                users.setdefault(bit, []).append(name)
        while ready:
            name = ready.pop()
            master, inputs, outputs = self.gates[name]
            arguments = {pin: values[bit] for pin, bit in inputs.items()}
            for pin, (bit, function) in outputs.items():
                if function is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                values[bit] = held[bit] if held and bit in held else compiled[key](arguments)
                for user in users.pop(bit, []):
                    waiting[user].discard(bit)
                    if not waiting[user]:
                        del waiting[user]
                        ready.append(user)
        if waiting:
            say(f"Signatures: {len(waiting)} gates not reached (loops or undriven inputs)")
        return values


    # Logic depth of each net from the registers and ports, buffers and inverters not counted
    def levels(self):
        depth = {bit: 0 for bit in self.sources}
        pending = list(self.gates)
        while pending:
            later = []
            for name in pending:
                master, inputs, outputs = self.gates[name]
                if any(bit not in depth and not bit.startswith("1'b") for bit in inputs.values()):
                    later.append(name)
                    continue
                step = 0 if master.startswith(("BUF", "HB", "INV")) else 1
                level = max([depth.get(bit, 0) for bit in inputs.values()] + [0]) + step
                for bit, _ in outputs.values():
                    depth[bit] = level
            if len(later) == len(pending):
                break
            pending = later
        return depth


BUS_PINS = {"addr_in", "rd_out", "wd_in"}
SPARE_TIE = re.compile(r"^spare_\w+_tie$")


# Find the spare cells that no logic uses
# A spare is idle while its outputs reach only scan inputs or the scan-out port buffers, through
# any hold buffers on the way, and a spare flop also while its D pin is still on its group's tie
# net. Run B10's hold repair put a BUFx2 between four spare flops and the next scan input.
def idle_spares(netlist, liberty):
    loads = {}
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        cell = liberty.get(master, {})
        for pin, bits in pins.items():
            direction = cell.get(pin, {}).get("direction")
            for bit in bits:
                bit = netlist.resolve(bit)
                if direction == "output":
                    outputs.setdefault(name, []).append(bit)
                else:
                    loads.setdefault(bit, []).append((name, master, pin))
    ports = {}
    for port, kind in netlist.ports.items():
        if kind != "input":
            for bit in netlist.port_bits(port):
                ports.setdefault(netlist.resolve(bit), []).append(port)
    scan_nets = {bit for bit, names in ports.items() if all(name.startswith(SCAN_OUTPUTS) for name in names)}
    scan_buffers = {name for name, bits in outputs.items()
                    if not STATE_MASTER.match(netlist.instances[name][0])
                    and all(bit in scan_nets and not loads.get(bit) for bit in bits)}

    # Follow the hold buffers that the repairs put on a chain link
    def scan_only(bit, passed=()):
        if bit in ports and bit not in scan_nets:
            return False
        for name, master, pin in loads.get(bit, []):
            if (pin == "SI" and STATE_MASTER.match(master)) or name in scan_buffers:
                continue
            if master.startswith("BUF") and name not in passed and \
                    all(scan_only(out, passed + (name,)) for out in outputs.get(name, [])):
                continue
            return False
        return True

    idle = set()
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith("spare_") or master not in liberty:
            continue
        if not all(scan_only(bit) for bit in outputs.get(name, [])):
            continue
        if STATE_MASTER.match(master):
            data = [netlist.resolve(bit) for bit in pins.get("D", [])]
            if len(data) != 1 or not SPARE_TIE.match(data[0]):
                continue
        idle.add(name)
    return idle


def escape(name):
    return "\\" + name + " "


def write_cut(graph, path, module, inputs, outputs):
    names = {}

    def net(bit):
        if bit.startswith("1'b"):
            return bit
        if bit not in names:
            names[bit] = escape(f"$n{len(names)}")
        return names[bit]

    lines = []
    for label in inputs:
        lines.append(f"  input {escape(label)};")
    for label in outputs:
        lines.append(f"  output {escape(label)};")
    for bit, label in graph.sources.items():
        lines.append(f"  assign {net(bit)} = {escape(label)};")
    for label in outputs:
        lines.append(f"  assign {escape(label)} = {net(graph.endpoints[label])};")
    # Gates and nets get private names, so that only the cut's ports are matched
    for index, (master, gate_inputs, gate_outputs) in enumerate(graph.gates.values()):
        pins = [f".{pin}({net(bit)})" for pin, bit in gate_inputs.items()]
        pins += [f".{pin}({net(bit)})" for pin, (bit, _) in gate_outputs.items()]
        lines.append(f"  {master} {escape(f'$g{index}')} ({', '.join(pins)});")
    header = [f"module {module} ({', '.join(escape(label) for label in inputs + outputs)});"]
    header += [f"  wire {name};" for name in names.values()]
    with open(path, "w") as channel:
        channel.write("\n".join(header + lines + ["endmodule", ""]))
    say(f"Cut {module}: {len(graph.gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs")


# Rectification of the base netlist
# The threshold and write data flops and the compare are copied from the ECO netlist down to nets
# that the base already holds. The replay preference of each arbiter is ORed with the compare, on
# those of its loads that make the grant logic agree with the ECO netlist, so that its own hold
# term keeps the raw value. A register input that still differs gets an AND-OR term from nets of
# its own fan-in cone.

OCCUPANCY = "u_table.used_q[{}]_reg"
THRESHOLD = "u_regs.cfg_replay_threshold[{}]_reg"
PREFERENCE = ["u_arb0.prefer_replay_q_reg", "u_arb1.prefer_replay_q_reg"]
AND_CELL = "AND2x2_ASAP7_75t_L"
AND_OR_CELL = "AO21x1_ASAP7_75t_L"
INVERTER_CELL = "INVx1_ASAP7_75t_L"
# The chains are stitched after synthesis, so the ECO netlist ties these outputs low
SCAN_OUTPUTS = "scan_out"


class Rectifier:
    def __init__(self, base, eco, liberty):
        self.base = base
        self.eco = eco
        self.liberty = liberty
        self.base_values = base.signatures()
        self.eco_values = eco.signatures()
        self.new_state = sorted(set(eco.state) - set(base.state))
        for name in self.new_state:
            if not eco.state[name][0].startswith("DFF"):
                sys.exit(f"new state element {name} is a {eco.state[name][0]}, which the ECO cannot add")
        self.new_nets = set()
        self.cells = []
        self.flops = []
        self.moves = []
        self.mapped = {}
        self.flop_outputs = {name: self.new_net() for name in self.new_state}

        # Nets of the ECO netlist that the new flops reach
        self.tainted = set()
        frontier = [bit for bit, (name, pin) in eco.drivers.items() if name in self.new_state]
        while frontier:
            bit = frontier.pop()
            if bit in self.tainted:
                continue
            self.tainted.add(bit)
            for name, pin in eco.loads.get(bit, []):
                if name in eco.gates:
                    frontier += [output for output, _ in eco.gates[name][2].values()]

        # Index the base's nets by value, preferring the shallowest net of each value
        # A deeper net of the same value is most often that net ORed with a term that the random
        # patterns never raise, such as a clock gate's open signal beside its forced reset.
        self.levels = base.levels()
        self.by_value = {}
        for bit, value in self.base_values.items():
            if value in (0, MASK) or bit.startswith("1'b") or bit not in self.levels:
                continue
            rank = self.levels[bit]
            best = self.by_value.get(value)
            if best is None or rank < best[0]:
                self.by_value[value] = (rank, bit)
        say(f"Rectify: base {len(base.gates)} gates, {len(base.state)} state elements, {len(base.idle)} idle spares; "
            f"ECO {len(eco.gates)} gates, {len(self.new_state)} new flops, {len(self.tainted)} nets behind them")

    def new_net(self):
        name = f"eco_net_{len(self.new_nets)}"
        self.new_nets.add(name)
        return name

    # Edit the base graph along with the patch, so that it can be simulated
    def add_cell(self, master, pins):
        name = f"eco_cell_{len(self.cells)}"
        cell = self.liberty[master]
        inputs = {}
        outputs = {}
        for pin, bit in pins.items():
            if cell[pin]["direction"] == "output":
                outputs[pin] = (bit, cell[pin]["function"])
                self.base.drivers[bit] = (name, pin)
            else:
                inputs[pin] = bit
                self.base.loads.setdefault(bit, []).append((name, pin))
        self.base.gates[name] = (master, inputs, outputs)
        self.cells.append((name, master, pins))
        return name

    def add_flop(self, name, master, clock, data):
        output = self.flop_outputs[name]
        connections = {"D": ("input", data), "QN": ("output", output)}
        self.base.state[name] = (master, connections)
        self.base.sources[output] = f"{name}/QN"
        self.base.drivers[output] = (name, "QN")
        self.base.endpoints[f"{name}/D"] = data
        self.base.loads.setdefault(data, []).append((name, "D"))
        self.flops.append((name, master, clock, data, output))

    def move(self, name, pin, bit):
        base = self.base
        if name in base.gates:
            master, inputs, outputs = base.gates[name]
            old = inputs[pin]
            inputs[pin] = bit
        else:
            master, connections = base.state[name]
            direction, old = connections[pin]
            connections[pin] = (direction, bit)
            base.endpoints[f"{name}/{pin}"] = bit
        base.loads[old].remove((name, pin))
        base.loads.setdefault(bit, []).append((name, pin))
        return old

    # Map an ECO net into the base, copying its driver where the base has no net of that value
    def map_bit(self, bit):
        if bit in self.mapped:
            return self.mapped[bit]
        eco = self.eco
        driver = eco.drivers.get(bit)
        if bit.startswith("1'b"):
            result = bit
        elif driver and driver[0] in eco.state:
            name, pin = driver
            if name in self.new_state:
                result = self.flop_outputs[name]
            elif name in self.base.state:
                result = self.base.state[name][1][pin][1]
            else:
                sys.exit(f"state element {name} of the ECO netlist is not in the base")
        elif bit not in self.tainted and self.eco_values.get(bit) in self.by_value:
            result = self.by_value[self.eco_values[bit]][1]
        elif driver is None:
            sys.exit(f"ECO net {bit} has no driver and no match in the base")
        elif eco.gates[driver[0]][0].startswith(("BUF", "HB")):
            result = self.map_bit(next(iter(eco.gates[driver[0]][1].values())))
        else:
            name, pin = driver
            master, inputs, outputs = eco.gates[name]
            pins = {input_pin: self.map_bit(input_bit) for input_pin, input_bit in inputs.items()}
            for output_pin, (output_bit, _) in outputs.items():
                net = self.new_net()
                self.mapped[output_bit] = net
                pins[output_pin] = net
            self.add_cell(master, pins)
            return self.mapped[bit]
        self.mapped[bit] = result
        return result

    def mismatches(self, labels=None, seed=""):
        values = self.base.signatures(seed=seed)
        eco_values = self.eco_values if not seed else self.eco.signatures(seed=seed)
        wrong = []
        for label, bit in self.eco.endpoints.items():
            if (labels is not None and label not in labels) or label.startswith(SCAN_OUTPUTS):
                continue
            if label not in self.base.endpoints:
                sys.exit(f"ECO register input {label} is not in the base")
            if values.get(self.base.endpoints[label]) != eco_values.get(bit):
                wrong.append(label)
        return values, wrong

    def endpoints_behind(self, bit):
        reached = set()
        labels = set()
        queue = [bit]
        while queue:
            bit = queue.pop()
            if bit in reached:
                continue
            reached.add(bit)
            for name, pin in self.base.loads.get(bit, []):
                if name in self.base.gates:
                    queue += [output for output, _ in self.base.gates[name][2].values()]
                else:
                    labels.add(f"{name}/{pin}")
        for label, endpoint in self.base.endpoints.items():
            if endpoint in reached and "/" not in label:
                labels.add(label)
        return labels

    # Threshold and write data flops
    def add_flops(self):
        for name in self.new_state:
            master, connections = self.eco.state[name]
            clock = self.eco.netlist.resolve(connections["CLK"][1])
            data = self.map_bit(connections["D"][1])
            self.add_flop(name, master, clock_source(self.eco, clock), data)
        say(f"Rectify: {len(self.flops)} flops, {len(self.cells)} cells for their inputs")

    # Occupancy below the threshold, from the ECO netlist's compare
    def add_compare(self):
        before = len(self.cells)
        used = [~self.eco_values[self.eco_output(OCCUPANCY.format(bit))] & MASK for bit in range(6)]
        limit = [~self.eco_values[self.eco_output(THRESHOLD.format(bit))] & MASK for bit in range(6)]
        below = 0
        equal = MASK
        for bit in reversed(range(6)):
            below |= equal & ~used[bit] & limit[bit]
            equal &= ~(used[bit] ^ limit[bit]) & MASK
        match = [bit for bit, value in self.eco_values.items() if value == below]
        if match:
            self.below = self.map_bit(match[0])
        else:
            match = [bit for bit, value in self.eco_values.items() if value == ~below & MASK]
            if not match:
                sys.exit("the ECO netlist holds no net of the occupancy compare")
            self.below = self.new_net()
            self.add_cell(INVERTER_CELL, {"A": self.map_bit(match[0]), "Y": self.below})
        say(f"Rectify: compare from ECO net {match[0]}, {len(self.cells) - before} cells")

    def eco_output(self, name):
        if name not in self.eco.state:
            sys.exit(f"no register {name} in the ECO netlist")
        return self.eco.state[name][1]["QN"][1]

    # OR the compare into each replay preference, on the loads that need it
    # The arbiters share logic downstream of their grants, so both sets of loads are chosen together.
    def add_preference_terms(self):
        choices = []
        labels = set()
        for name in PREFERENCE:
            if name not in self.base.state:
                sys.exit(f"no register {name} in the base")
            output = self.base.state[name][1]["QN"][1]
            loads = [load for load in self.base.loads[output] if not load[0].startswith("eco_")]
            reached = self.endpoints_behind(output) & set(self.eco.endpoints)
            labels |= reached
            # Raise the preference at or above the threshold: QN passes only below it
            term = self.new_net()
            self.add_cell(AND_CELL, {"A": output, "B": self.below, "Y": term})
            subsets = [subset for size in range(len(loads), 0, -1) for subset in itertools.combinations(loads, size)]
            choices.append((name, output, term, loads, subsets))
            say(f"Rectify: {name} has {len(loads)} loads and reaches {len(reached)} register inputs")
        _, wrong = self.mismatches(labels)
        say(f"Rectify: {len(wrong)} of the {len(labels)} register inputs behind the preferences differ")
        combinations = sorted(itertools.product(*[choice[4] for choice in choices]),
                              key=lambda combination: -sum(len(subset) for subset in combination))
        chosen = None
        for combination in combinations:
            for (name, output, term, loads, subsets), subset in zip(choices, combination):
                for load in subset:
                    self.move(*load, term)
            _, wrong = self.mismatches(labels)
            if not wrong:
                chosen = combination
                break
            for (name, output, term, loads, subsets), subset in zip(choices, combination):
                for load in subset:
                    self.move(*load, output)
        if not chosen:
            sys.exit("no set of preference loads takes the OR term")
        for (name, output, term, loads, subsets), subset in zip(choices, chosen):
            for load in subset:
                self.moves.append((load[0], load[1], term))
            kept = [load for load in loads if load not in subset]
            say(f"Rectify: {name}: term on {', '.join('/'.join(load) for load in subset)}; "
                f"raw on {', '.join('/'.join(load) for load in kept) or 'nothing'}")

    # AND-OR term on each register input that still differs
    # The select is the ECO netlist's own: where flipping the new flop flips the input. It is taken
    # from one base net of that value, or two ANDed, the shallowest found, because a deeper net that
    # agrees on the patterns can still differ where they rarely go (a reset count that is not zero
    # out of reset).
    def add_register_terms(self):
        values, wrong = self.mismatches()
        say(f"Rectify: {len(wrong)} register inputs still differ: {' '.join(wrong)}")
        selects = {}
        for label in wrong:
            name, pin = label.split("/")
            have = values[self.base.endpoints[label]]
            wanted = self.eco_values[self.eco.endpoints[label]]
            choice = None
            for flop in self.reached_flops(self.eco.endpoints[label]):
                output = self.eco_output(flop)
                high = self.eco.signatures({output: 0})[self.eco.endpoints[label]]
                low = self.eco.signatures({output: MASK})[self.eco.endpoints[label]]
                select = high & ~low
                data = ~self.eco_values[output] & MASK
                if high & low == low and wanted == have | (select & data):
                    choice = (select, data)
                    break
            if not choice:
                sys.exit(f"no AND-OR term of a new flop gives {label}")
            select, data = choice
            if select not in selects:
                selects[select] = self.select_net(select)
            term = self.new_net()
            old = self.base.endpoints[label]
            data_net = self.value_net(data)
            self.add_cell(AND_OR_CELL, {"A1": selects[select], "A2": data_net, "B": old, "Y": term})
            self.move(name, pin, term)
            self.moves.append((name, pin, term))
            say(f"Rectify: {label} ORed with {flop} under {selects[select]}")

    def select_net(self, select):
        if select in self.by_value:
            return self.by_value[select][1]
        covering = [(rank, bit, value) for value, (rank, bit) in self.by_value.items() if value & select == select]
        pairs = []
        for index, (first_rank, first, first_value) in enumerate(covering):
            for second_rank, second, second_value in covering[index + 1:]:
                if first_value & second_value == select:
                    pairs.append((first_rank + second_rank, first, second))
        if not pairs:
            sys.exit("no base net or pair of nets gives the select")
        rank, first, second = min(pairs)
        net = self.new_net()
        self.add_cell(AND_CELL, {"A": first, "B": second, "Y": net})
        say(f"Rectify: select {first} & {second}, depth {rank}, from {len(covering)} covering nets")
        return net

    def reached_flops(self, bit):
        found = []
        for net in self.eco_cone(bit):
            driver = self.eco.drivers.get(net)
            if driver and driver[0] in self.new_state and driver[0] not in found:
                found.append(driver[0])
        return found

    def eco_cone(self, bit):
        nets = set()
        queue = [bit]
        while queue:
            bit = queue.pop()
            if bit in nets:
                continue
            nets.add(bit)
            driver = self.eco.drivers.get(bit)
            if driver and driver[0] in self.eco.gates:
                queue += list(self.eco.gates[driver[0]][1].values())
        return nets

    def value_net(self, value):
        for bit, mapped in self.mapped.items():
            if self.eco_values.get(bit) == value:
                return mapped
        for bit, other in self.eco_values.items():
            if other == value:
                return self.map_bit(bit)
        sys.exit("no ECO net carries the new flop's value")

    def reference(self, bit):
        if bit.startswith("1'b"):
            return f"const {bit}"
        if bit in self.new_nets:
            return f"new {bit}"
        return f"db {{{bit}}}"

    def write(self, path):
        with open(path, "w") as channel:
            for name, master, clock, data, output in self.flops:
                channel.write(f"flop {{{name}}} {master} {{{clock}}} {{{self.reference(data)}}} {{{self.reference(output)}}}\n")
            for name, master, pins in self.cells:
                text = " ".join(f"{pin} {{{self.reference(bit)}}}" for pin, bit in sorted(pins.items()))
                channel.write(f"cell {name} {master} {{{text}}}\n")
            for name, pin, bit in self.moves:
                channel.write(f"move {{{name}}} {pin} {{{self.reference(bit)}}}\n")


def rectify(arguments):
    liberty = read_liberty(arguments.flow_home)
    rectifier = Rectifier(Graph(Netlist(arguments.base), liberty), Graph(Netlist(arguments.eco), liberty), liberty)
    rectifier.add_flops()
    rectifier.add_compare()
    rectifier.add_preference_terms()
    rectifier.add_register_terms()
    # Check every register input, then again with patterns of another seed
    for seed in ("", "/check"):
        _, wrong = rectifier.mismatches(seed=seed)
        if wrong:
            sys.exit(f"Rectify: {len(wrong)} register inputs still differ, first {wrong[0]}")
    rectifier.write(arguments.out)
    say(f"Rectify: {len(rectifier.flops)} flops, {len(rectifier.cells)} cells, {len(rectifier.moves)} pins moved; "
        f"every register input agrees with the ECO netlist in {2 * WIDTH} patterns")


def clock_source(graph, bit):
    # Name the clock port or clock gate that a clock net comes from
    gates = {connections["GCLK"][1]: name for name, (master, connections) in graph.state.items()
             if "GCLK" in connections}
    for _ in range(50):
        if bit in graph.netlist.ports:
            return f"port {bit}"
        if bit in gates:
            return f"gate {gates[bit]}"
        driver = graph.drivers.get(bit)
        if driver is None or driver[0] not in graph.gates:
            break
        bit = next(iter(graph.gates[driver[0]][1].values()))
    return f"net {bit}"


def cut(arguments):
    liberty = read_liberty(arguments.flow_home)
    gold = Graph(Netlist(arguments.gold), liberty)
    gate = Graph(Netlist(arguments.gate), liberty)
    inputs = sorted(set(gold.sources.values()) | set(gate.sources.values()))
    outputs = sorted(set(gold.endpoints) & set(gate.endpoints))
    write_cut(gold, f"{arguments.out}/gold.v", "gold", inputs, outputs)
    write_cut(gate, f"{arguments.out}/gate.v", "gate", inputs, outputs)
    with open(f"{arguments.out}/unmatched.txt", "w") as channel:
        for label in sorted(set(gate.endpoints) - set(gold.endpoints)):
            channel.write(f"new {label}\n")
        for label in sorted(set(gold.endpoints) - set(gate.endpoints)):
            channel.write(f"removed {label}\n")
    say(f"Cut: {len(outputs)} endpoints in both, {len(set(gate.endpoints) - set(gold.endpoints))} new, "
        f"{len(set(gold.endpoints) - set(gate.endpoints))} removed")


# Give gate instances the names of the gold registers whose role they took
def rename(netlist, path):
    with open(path) as channel:
        pairs = [line.split() for line in channel if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"{path}: not a line of two names: {' '.join(pair)}")
        old, new = pair
        if old not in netlist.instances:
            sys.exit(f"{path}: no instance {old} in the netlist")
        if new in netlist.instances:
            sys.exit(f"{path}: {new} is already in the netlist")
        netlist.instances[new] = netlist.instances.pop(old)
    say(f"Simulation: {len(pairs)} instances renamed from {path}")


def simulate(arguments):
    liberty = read_liberty(arguments.flow_home)
    gold = Graph(Netlist(arguments.gold), liberty)
    gate_netlist = Netlist(arguments.gate)
    if arguments.rename:
        rename(gate_netlist, arguments.rename)
    gate = Graph(gate_netlist, liberty)
    say(f"Simulation: idle spare cells left out of the compare: {len(gold.idle)} in {arguments.gold}, "
        f"{len(gate.idle)} in {arguments.gate}")
    gold_values = gold.signatures()
    gate_values = gate.signatures()
    changed = []
    for label in sorted(set(gold.endpoints) & set(gate.endpoints)):
        if gold_values.get(gold.endpoints[label]) != gate_values.get(gate.endpoints[label]):
            changed.append(label)
    new = sorted(set(gate.endpoints) - set(gold.endpoints))
    removed = sorted(set(gold.endpoints) - set(gate.endpoints))
    with open(arguments.out, "w") as channel:
        for label in changed:
            channel.write(f"changed {label}\n")
        for label in new:
            channel.write(f"new {label}\n")
        for label in removed:
            channel.write(f"removed {label}\n")
    say(f"Simulation: {len(changed)} endpoints differ in {WIDTH} random patterns, {len(new)} are new, "
        f"{len(removed)} are missing")
    if arguments.strict:
        wrong = [label for label in changed + new + removed if not label.startswith(SCAN_OUTPUTS)]
        if wrong:
            sys.exit(f"Simulation: {len(wrong)} register inputs or outputs differ, first {wrong[0]}")


def changes(arguments):
    changed = []
    subject = None
    with open(arguments.log) as channel:
        for line in channel:
            match = re.match(r"\s*Trying to prove \$equiv for \\(\S+?):", line)
            if match:
                subject = match.group(1)
            elif subject and line.strip() == "failed.":
                changed.append(subject)
                subject = None
            elif line.strip() == "success!":
                subject = None
            if line.startswith("End of script"):
                break
        else:
            sys.exit(f"{arguments.log} is not a finished comparison")
    with open(arguments.unmatched) as channel:
        unmatched = [line.split() for line in channel if line.strip()]
    removed = [label for kind, label in unmatched if kind == "removed"]
    if removed:
        sys.exit(f"{len(removed)} register inputs are gone from the ECO netlist, first {removed[0]}")
    with open(arguments.out, "w") as channel:
        for label in sorted(set(changed)):
            channel.write(f"changed {label}\n")
        for kind, label in unmatched:
            channel.write(f"new {label}\n")
    registers = {label.split("/")[0] for label in changed}
    say(f"Changes: {len(changed)} inputs of {len(registers)} registers, gates or macros differ, "
        f"{len(unmatched)} inputs are new")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("gold")
    cut_parser.add_argument("gate")
    cut_parser.add_argument("out")
    rectify_parser = commands.add_parser("rectify")
    rectify_parser.add_argument("base")
    rectify_parser.add_argument("eco")
    rectify_parser.add_argument("out")
    changes_parser = commands.add_parser("changes")
    changes_parser.add_argument("log")
    changes_parser.add_argument("unmatched")
    changes_parser.add_argument("out")
    simulate_parser = commands.add_parser("simulate")
    simulate_parser.add_argument("--strict", action="store_true")
    simulate_parser.add_argument("--rename", help="file of GATE_NAME GOLD_NAME lines")
    simulate_parser.add_argument("gold")
    simulate_parser.add_argument("gate")
    simulate_parser.add_argument("out")
    arguments = parser.parse_args()
    {"cut": cut, "rectify": rectify, "changes": changes, "simulate": simulate}[arguments.command](arguments)


if __name__ == "__main__":
    main()
