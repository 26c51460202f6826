#!/usr/bin/env python3
# Plankton-DIR spare cell mapping

import argparse
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist

LOGIC_LIBRARIES = ("AO", "INVBUF", "OA", "SIMPLE")
BUFFER = "BUFx2_ASAP7_75t_L"
REGIONS = ("center", "south", "spread")
YOSYS_CACHE = "/tmp/yosys-liberty-scl-cache-0"


def say(message):
    print(f"Spare map: {message}", flush=True)


def is_flop(master):
    return master.startswith("SDF")


def is_tie(master):
    return master.startswith("TIE")


def short(master):
    return master.replace("_ASAP7_75t_L", "")


# Read the pool list and the layout facts

def read_pool(path, without):
    pool = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] != "spare":
                sys.exit(f"{path}: cannot read line: {line.strip()}")
            _, name, master, region, group = words
            if region not in REGIONS:
                sys.exit(f"{path}: {name} is in unknown region {region}")
            pool[name] = {"master": master, "region": region, "group": group}
    absent = [name for name, spare in pool.items() if spare["master"] in without]
    for kind in without:
        count = sum(1 for name in absent if pool[name]["master"] == kind)
        if count == 0:
            sys.exit(f"{kind} is not a kind of the pool, so it cannot be taken out")
        say(f"{count} spares of {short(kind)} taken out of the pool")
    for name in absent:
        pool[name]["absent"] = True
    return pool


def read_layout(path, pool):
    layout = {"ports": set(), "nets": {}, "insts": {}}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "spare" and len(words) == 6:
                name, x, y, distance, free = words[1:]
                if name not in pool:
                    sys.exit(f"{path}: {name} is not in the pool list")
                pool[name].update(x=float(x), y=float(y), distance=float(distance), free=free == "1")
            elif kind == "flop" and len(words) == 5:
                name, output, source_kind, source = words[1:]
                pool[name].update(output=output, source=f"{source_kind} {source}")
            elif kind == "port" and len(words) == 2:
                layout["ports"].add(words[1])
            elif kind == "net" and len(words) % 2 == 0:
                values = [float(word) for word in words[2:]]
                layout["nets"][words[1]] = list(zip(values[0::2], values[1::2]))
            elif kind == "inst" and len(words) == 4:
                layout["insts"][words[1]] = (float(words[2]), float(words[3]))
            else:
                sys.exit(f"{path}: cannot read line: {line.strip()}")
    missing = [name for name, spare in pool.items() if "x" not in spare]
    if missing:
        sys.exit(f"{path}: {len(missing)} spares of the pool list have no place, first {missing[0]}")
    return layout


# Split a patch line into Tcl words
def words_of(text):
    words = []
    depth = 0
    word = ""
    for character in text.strip():
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                continue
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += character
    if depth != 0:
        sys.exit(f"unbalanced braces in patch line: {text.strip()}")
    if word:
        words.append(word)
    return words


def reference(text):
    words = words_of(text)
    if len(words) != 2 or words[0] not in ("db", "new", "const"):
        sys.exit(f"cannot read patch net {text}")
    return words[0], words[1]


def read_patch(path):
    flops = []
    cells = []
    moves = []
    with open(path) as channel:
        for line in channel:
            words = words_of(line)
            if not words:
                continue
            if words[0] == "flop" and len(words) == 6:
                name, master, source, data, output = words[1:]
                flops.append({"name": name, "master": master, "source": " ".join(words_of(source)),
                              "data": reference(data), "output": reference(output)})
            elif words[0] == "cell" and len(words) == 4:
                name, master, text = words[1:]
                pins = words_of(text)
                cells.append({"name": name, "master": master,
                              "pins": {pins[i]: reference(pins[i + 1]) for i in range(0, len(pins), 2)}})
            elif words[0] == "move" and len(words) == 4:
                name, pin, target = words[1:]
                moves.append({"name": name, "pin": pin, "net": reference(target)})
            else:
                sys.exit(f"{path}: cannot read line: {line.strip()}")
    return flops, cells, moves


# Write a Liberty file of the pool's logic kinds
# ABC's &nf stops with "status B" on a library without a buffer, so BUFx2 stays in.
def write_liberty(flow_home, kinds, path):
    files = []
    for group in LOGIC_LIBRARIES:
        files += glob.glob(f"{flow_home}/{eco_netlist.LIB_DIR}/asap7sc7p5t_{group}_LVT_SS_nldm_*.lib.gz")
    if len(files) != len(LOGIC_LIBRARIES):
        sys.exit(f"found {len(files)} LVT SS logic libraries, expected {len(LOGIC_LIBRARIES)}")
    wanted = set(kinds) | {BUFFER}
    header = None
    groups = {}
    for file in sorted(files):
        with gzip.open(file, "rt") as channel:
            text = channel.read()
        start = re.search(r"^\s*cell\s*\(", text, flags=re.M).start()
        if header is None:
            header = text[:start]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        groups[match.group(1)] = text[match.start():index + 1]
                        break
    missing = sorted(wanted - set(groups))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")
    with open(path, "w") as channel:
        channel.write(header + "\n".join(groups[name] for name in sorted(groups)) + "\n}\n")
    say(f"Liberty of {len(groups)} kinds: {' '.join(short(name) for name in sorted(groups))}")


# Write the patch logic as a module
# The flop outputs and the base nets are its inputs, the nets that flops and moved pins read are
# its outputs, and each cell is written as its Liberty function.
def write_module(cells, flops, moves, liberty, path):
    driven = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if liberty[cell["master"]][pin]["direction"] == "output":
                driven[net] = cell
    wanted = [flop["data"] for flop in flops] + [move["net"] for move in moves]
    outputs = []
    for net in wanted:
        if net in driven and net not in outputs:
            outputs.append(net)
    inputs = []
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net[0] != "const" and net not in driven and net not in inputs:
                inputs.append(net)
    names = {net: f"in_{index}" for index, net in enumerate(inputs)}
    names.update({net: f"net_{index}" for index, net in enumerate(driven)})

    def name(net):
        return net[1] if net[0] == "const" else names[net]

    lines = [f"module patch ({', '.join([names[net] for net in inputs] + [f'out_{i}' for i in range(len(outputs))])});"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output out_{index};" for index in range(len(outputs))]
    lines += [f"  wire {names[net]};" for net in driven]
    for cell in cells:
        pins = {pin: name(net) for pin, net in cell["pins"].items()}
        for pin, net in cell["pins"].items():
            if liberty[cell["master"]][pin]["direction"] != "output":
                continue
            text = liberty[cell["master"]][pin]["function"]
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression.strip())
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)
            lines.append(f"  assign {names[net]} = {expression};")
    lines += [f"  assign out_{index} = {names[net]};" for index, net in enumerate(outputs)]
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    return inputs, outputs


def run_yosys(work, liberty_path, module_path, mapped_path):
    script = f"""read_verilog {module_path}
hierarchy -top patch
proc
flatten
techmap
opt -fast
abc -liberty {liberty_path}
opt_clean -purge
stat -liberty {liberty_path}
write_verilog -noattr -noexpr {mapped_path}
"""
    with open(f"{work}/map.ys", "w") as channel:
        channel.write(script)
    shutil.rmtree(YOSYS_CACHE, ignore_errors=True)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", "-s", f"{work}/map.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {work}/yosys.log: {result.stderr.strip()[-400:]}")


# Read ABC's cells back onto patch nets
def read_mapped(path, inputs, outputs, liberty):
    netlist = eco_netlist.Netlist(path)
    names = {}
    for index, net in enumerate(inputs):
        names[f"in_{index}"] = net
    aliases = {}
    for index, net in enumerate(outputs):
        bit = netlist.resolve(f"out_{index}")
        if bit in names:
            aliases[net] = names[bit]
        elif bit.startswith("1'b"):
            aliases[net] = ("const", bit)
        else:
            names[bit] = net
    count = 0
    cells = []
    for instance, (master, pins) in sorted(netlist.instances.items()):
        if master not in liberty:
            sys.exit(f"ABC left {master} ({instance}), which is no Liberty cell")
        connections = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                sys.exit(f"ABC cell {instance} has {len(bits)} bits on {pin}")
            bit = netlist.resolve(bits[0])
            if bit.startswith("1'b"):
                connections[pin] = ("const", bit)
                continue
            if bit not in names:
                names[bit] = ("new", f"eco_map_net_{count}")
                count += 1
            connections[pin] = names[bit]
        output = [net for pin, net in connections.items() if liberty[master][pin]["direction"] == "output"]
        cells.append({"name": f"cell {output[0][1]}", "master": master, "pins": connections})
    return cells, aliases


# Anchor the patch elements as the all-layer ECO anchors its new cells
# An element takes the middle of the existing cells on its nets. One that meets only other patch
# elements takes the middle of their targets, in as many passes as the patch is deep.
def anchor_targets(elements, fixed, targets):
    users = {}
    for key, element in elements.items():
        for net in element["nets"]:
            users.setdefault(net, []).append(key)
    for _ in range(len(elements) + 1):
        changed = False
        for key, element in elements.items():
            if key in targets and targets[key][1]:
                continue
            points = [point for net in element["nets"] for point in fixed.get(net, [])]
            settled = bool(points)
            if not points:
                points = [targets[other][0] for net in element["nets"] for other in users[net]
                          if other != key and other in targets]
            if points:
                point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                if targets.get(key) != (point, settled):
                    targets[key] = (point, settled)
                    changed = True
        if not changed:
            break


def nearest(pool, master, point, accept=None):
    best = None
    for name, spare in pool.items():
        if spare["master"] != master or not spare["free"] or spare.get("absent") or spare.get("role"):
            continue
        if accept and not accept(spare):
            continue
        distance = math.hypot(spare["x"] - point[0], spare["y"] - point[1])
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1] if best else None


def map_patch(arguments):
    without = set(arguments.without.split()) if arguments.without else set()
    pool = read_pool(arguments.pool, without)
    layout = read_layout(arguments.layout, pool)
    flops, patch_cells, moves = read_patch(arguments.patch)
    say(f"patch of {len(flops)} flops, {len(patch_cells)} cells, {len(moves)} pins moved")
    liberty = eco_netlist.read_liberty(arguments.flow_home)

    # Map the patch logic onto the pool's kinds
    kinds = sorted({spare["master"] for spare in pool.values()
                    if not spare.get("absent") and not is_flop(spare["master"]) and not is_tie(spare["master"])})
    os.makedirs(arguments.work, exist_ok=True)
    liberty_path = f"{arguments.work}/restricted.lib"
    write_liberty(arguments.flow_home, kinds, liberty_path)
    inputs, outputs = write_module(patch_cells, flops, moves, liberty, f"{arguments.work}/patch.v")
    run_yosys(arguments.work, liberty_path, f"{arguments.work}/patch.v", f"{arguments.work}/mapped.v")
    cells, aliases = read_mapped(f"{arguments.work}/mapped.v", inputs, outputs, liberty)
    counts = {}
    for cell in cells:
        counts[cell["master"]] = counts.get(cell["master"], 0) + 1
    say(f"ABC mapped {len(patch_cells)} cells onto {len(cells)}: "
        + ", ".join(f"{short(master)} {count}" for master, count in sorted(counts.items())))

    # Follow the nets that ABC merged
    def follow(net):
        return aliases.get(net, net)

    for flop in flops:
        flop["data"] = follow(flop["data"])
    for move in moves:
        move["net"] = follow(move["net"])
    flop_outputs = {flop["output"]: flop for flop in flops}

    # Collect the existing cells on each net
    elements = {}
    for flop in flops:
        elements[f"flop {flop['name']}"] = {"nets": [net for net in (flop["data"], flop["output"]) if net[0] != "const"],
                                            "flop": flop}
    for cell in cells:
        elements[cell["name"]] = {"nets": [net for net in cell["pins"].values() if net[0] != "const"], "cell": cell}
    fixed = {}
    for net in {net for element in elements.values() for net in element["nets"]}:
        if net[0] == "db":
            if net[1] not in layout["nets"]:
                sys.exit(f"the layout has no net {net[1]}")
            fixed[net] = list(layout["nets"][net[1]])
    for move in moves:
        if move["name"] not in layout["insts"]:
            sys.exit(f"the layout has no instance {move['name']}")
        fixed.setdefault(move["net"], []).append(layout["insts"][move["name"]])
    targets = {}
    anchor_targets(elements, fixed, targets)
    unplaced = [key for key in elements if key not in targets]
    if unplaced:
        sys.exit(f"no place target for {len(unplaced)} patch elements, first {unplaced[0]}")

    # Take spare flops of the same clock
    missing = []
    for flop in flops:
        key = f"flop {flop['name']}"
        point = targets[key][0]
        name = nearest(pool, arguments.flop_master, point, lambda spare: spare.get("source") == flop["source"])
        if name is None:
            missing.append((arguments.flop_master, key))
            continue
        pool[name]["role"] = key
        fixed.setdefault(flop["data"], []).append((pool[name]["x"], pool[name]["y"]))
        fixed.setdefault(flop["output"], []).append((pool[name]["x"], pool[name]["y"]))
        flop["spare"] = name
    say(f"{sum(1 for flop in flops if 'spare' in flop)} of {len(flops)} flops on spare flops")

    # Take the nearest spare of each kind
    # The cells are anchored again on the spare flops taken, which now have a place.
    cell_targets = {key: value for key, value in targets.items() if key.startswith("flop ")}
    anchor_targets(elements, fixed, cell_targets)
    for cell in cells:
        name = nearest(pool, cell["master"], cell_targets[cell["name"]][0])
        if name is None:
            missing.append((cell["master"], cell["name"]))
            continue
        pool[name]["role"] = cell["name"]
        cell["spare"] = name
    say(f"{sum(1 for cell in cells if 'spare' in cell)} of {len(cells)} cells on spares")

    # Buffer the newly read ports
    readers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net[0] == "db" and net[1] in layout["ports"]:
                readers.setdefault(net[1], []).append(("cell", cell, pin))
    for flop in flops:
        if flop["data"][0] == "db" and flop["data"][1] in layout["ports"]:
            readers.setdefault(flop["data"][1], []).append(("flop", flop, "D"))
    for move in moves:
        if move["net"][0] == "db" and move["net"][1] in layout["ports"]:
            readers.setdefault(move["net"][1], []).append(("move", move, move["pin"]))
    port_buffers = []
    for index, port in enumerate(sorted(readers)):
        points = []
        for kind, owner, pin in readers[port]:
            if kind == "move":
                points.append(layout["insts"][owner["name"]])
            elif "spare" in owner:
                points.append((pool[owner["spare"]]["x"], pool[owner["spare"]]["y"]))
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else (0, 0)
        buffered = ("new", f"eco_port_net_{index}")
        for kind, owner, pin in readers[port]:
            if kind == "cell":
                owner["pins"][pin] = buffered
            elif kind == "flop":
                owner["data"] = buffered
            else:
                owner["net"] = buffered
        name = nearest(pool, BUFFER, point)
        if name is None:
            missing.append((BUFFER, f"port {port}"))
            continue
        pool[name]["role"] = f"port {port}"
        port_buffers.append({"spare": name, "port": port, "net": buffered})
    say(f"{len(port_buffers)} of {len(readers)} newly read ports buffered by spares")

    # Resolve flop outputs and constants
    # A constant 0 comes from the nearest group's tie net, and a constant 1 has no spare source.
    def resolve(net, point):
        if net in flop_outputs:
            flop = flop_outputs[net]
            return ("db", pool[flop["spare"]]["output"]) if "spare" in flop else ("new", net[1])
        if net[0] != "const":
            return net
        if net[1] != "1'b0":
            sys.exit(f"the patch needs a constant {net[1]}, which only a spare tie-low gives")
        lows = [(math.hypot(spare["x"] - point[0], spare["y"] - point[1]), spare["group"])
                for spare in pool.values() if spare["master"].startswith("TIELO")]
        if not lows:
            sys.exit("no spare tie cell for a constant 0")
        return ("db", f"spare_{min(lows)[1]}_tie")

    # Write the edits
    edits = []
    renames = []
    for cell in cells:
        if "spare" not in cell:
            continue
        spare = pool[cell["spare"]]
        edits.append(f"release {cell['spare']}")
        for pin, net in sorted(cell["pins"].items()):
            kind, name = resolve(net, (spare["x"], spare["y"]))
            edits.append(f"connect {cell['spare']} {pin} {kind} {name}")
    for flop in flops:
        if "spare" not in flop:
            continue
        spare = pool[flop["spare"]]
        kind, name = resolve(flop["data"], (spare["x"], spare["y"]))
        edits.append(f"connect {flop['spare']} D {kind} {name}")
        renames.append(f"{flop['spare']} {flop['name']}")
    for buffer in port_buffers:
        edits.append(f"release {buffer['spare']}")
        edits.append(f"connect {buffer['spare']} A port {buffer['port']}")
        edits.append(f"connect {buffer['spare']} Y new {buffer['net'][1]}")
    for move in moves:
        kind, name = resolve(move["net"], layout["insts"][move["name"]])
        edits.append(f"connect {move['name']} {move['pin']} {kind} {name}")
    with open(arguments.edits, "w") as channel:
        channel.write("\n".join(edits) + "\n")
    with open(arguments.renames, "w") as channel:
        channel.write("".join(f"{line}\n" for line in renames))

    # Write the map for the report
    with open(arguments.out, "w") as channel:
        for master, count in sorted(counts.items()):
            channel.write(f"mapped {master} {count}\n")
        for name, spare in sorted(pool.items()):
            if spare.get("role"):
                channel.write(f"used {name} {spare['role']}\n")
        for master, role in missing:
            channel.write(f"missing {master} {role}\n")
    # List the free spare buffers for hold
    with open(arguments.hold_candidates, "w") as channel:
        for name, spare in sorted(pool.items()):
            if spare["master"] == BUFFER and spare["free"] and not spare.get("absent") and not spare.get("role"):
                channel.write(f"{name} {spare['x']:.3f} {spare['y']:.3f}\n")
    say(f"{len(edits)} edits written, {len(missing)} patch elements without a spare")


# Report the spares used and the verdict
def report(arguments):
    without = set(arguments.without.split()) if arguments.without else set()
    pool = read_pool(arguments.pool, without)
    read_layout(arguments.layout, pool)
    mapped = {}
    missing = []
    with open(arguments.map) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "mapped" and len(words) == 3:
                mapped[words[1]] = int(words[2])
            elif words[0] == "used" and len(words) >= 3 and words[1] in pool:
                pool[words[1]]["role"] = " ".join(words[2:])
            elif words[0] == "missing" and len(words) >= 3:
                missing.append((words[1], " ".join(words[2:])))
            else:
                sys.exit(f"{arguments.map}: cannot read line: {line.strip()}")
    used = {name: spare for name, spare in pool.items() if spare.get("role")}
    faults = []
    lines = [f"Spare map of {arguments.patch} onto {arguments.pool}",
             f"Kinds taken out: {' '.join(sorted(without)) or 'none'}", "",
             f"ABC mapping: {sum(mapped.values())} cells: "
             + ", ".join(f"{short(master)} {count}" for master, count in sorted(mapped.items())), ""]

    # List the spares used
    def order(item):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[1]["role"])]

    lines.append(f"{'spare':<24} {'master':<10} {'region':<7} {'x um':>8} {'y um':>8} {'macro um':>9}  role")
    for name, spare in sorted(used.items(), key=order):
        lines.append(f"{name:<24} {short(spare['master']):<10} {spare['region']:<7} {spare['x']:8.2f} {spare['y']:8.2f} "
                     f"{spare['distance']:9.2f}  {spare['role']}")
    for master, role in missing:
        lines.append(f"{'none':<24} {short(master):<10} {'':<7} {'':>8} {'':>8} {'':>9}  {role}")
        faults.append(f"no free spare {short(master)} for {role}")
    lines.append("")

    # Count used of available by kind and region
    available = {}
    taken = {}
    for spare in pool.values():
        if spare.get("absent") or is_tie(spare["master"]) and not spare.get("role"):
            continue
        key = (spare["master"], spare["region"])
        available[key] = available.get(key, 0) + (1 if spare["free"] or spare.get("role") else 0)
        taken[key] = taken.get(key, 0) + (1 if spare.get("role") else 0)
    masters = sorted({master for master, _ in available})
    lines.append(f"{'kind':<10} " + " ".join(f"{region:>8}" for region in REGIONS) + "   used of available")
    for master in masters:
        row = []
        for region in REGIONS:
            key = (master, region)
            if key not in available:
                row.append(f"{'-':>8}")
                continue
            row.append(f"{f'{taken[key]}/{available[key]}':>8}")
            if taken[key] * 2 > available[key]:
                faults.append(f"{short(master)} in {region}: {taken[key]} of {available[key]} used, over half")
        lines.append(f"{short(master):<10} " + " ".join(row))
    lines.append("")

    # Find the farthest used spare
    if used:
        name, spare = max(used.items(), key=lambda item: item[1]["distance"])
        lines.append(f"Farthest used spare: {name} ({short(spare['master'])}, {spare['role']}) at "
                     f"({spare['x']:.2f}, {spare['y']:.2f}), {spare['distance']:.2f} um from a directory macro")
    lines.append(f"Simulation: {arguments.simulation}")
    if arguments.simulation != "pass":
        faults.append(f"simulation: {arguments.simulation}")
    lines.append("")
    verdict = "PASS" if not faults else f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}"
    lines.append(f"Verdict: {verdict}")
    lines += [f"fault {fault}" for fault in faults]
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"Spare map: {line}" if line else "Spare map:", flush=True)
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--without", default="", help="masters taken out of the pool")
    commands = parser.add_subparsers(dest="command", required=True)
    map_parser = commands.add_parser("map")
    map_parser.add_argument("--flop-master", default="SDFHx1_ASAP7_75t_L")
    for name in ("patch", "pool", "layout", "work", "edits", "renames", "hold_candidates", "out"):
        map_parser.add_argument(name)
    report_parser = commands.add_parser("report")
    report_parser.add_argument("--simulation", required=True)
    for name in ("patch", "pool", "layout", "map", "out"):
        report_parser.add_argument(name)
    arguments = parser.parse_args()
    {"map": map_patch, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
