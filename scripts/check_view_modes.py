#!/usr/bin/env python3
# Plankton-DIR hand-off view modes

import re
import sys
from pathlib import Path

PORT = "scan_en"
DESIGN = "plankton_dir"
MODE_VALUES = {"func": "0", "shift": "1"}
CORNERS = ("slow", "typical", "fast")
CASE_VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1",
               "rise": "rise", "rising": "rise", "fall": "fall", "falling": "fall"}

# Options of the port commands that take a value, and those that stand alone
DELAY_VALUE_OPTIONS = {"-clock", "-reference_pin"}
DELAY_FLAGS = {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
               "-network_latency_included", "-source_latency_included"}
REMOVE_DELAY_VALUE_OPTIONS = {"-clock"}
REMOVE_DELAY_FLAGS = {"-clock_fall", "-rise", "-fall", "-max", "-min"}


class Unparsed(Exception):
    pass


def report(text):
    print(f"View modes: {text}", flush=True)


# Split an SDC into commands of Tcl words
def sdc_commands(text):
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        try:
            words = tcl_words(pending)
        except Unparsed as error:
            if str(error) == "open":
                pending += "\n"
                continue
            raise Unparsed(f"line {start}: {error}")
        if words:
            commands.append((start, words))
        pending = ""
    if pending:
        raise Unparsed(f"line {start}: command not closed at the end of the file")
    return commands


# Split one command into words, keeping braces and brackets as written
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == ";":
            raise Unparsed("two commands on one line")
        end = word_end(text, index)
        words.append(text[index:end])
        index = end
    return words


def word_end(text, index):
    if text[index] == "{":
        depth = 0
        for position in range(index, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return position + 1
        raise Unparsed("open")
    if text[index] == '"':
        for position in range(index + 1, len(text)):
            if text[position] == '"' and text[position - 1] != "\\":
                return position + 1
        raise Unparsed("open")
    depth = 0
    position = index
    while position < len(text):
        character = text[position]
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
            if depth < 0:
                raise Unparsed("unbalanced ]")
        elif character == "{" and depth > 0:
            position = word_end(text, position) - 1
        elif character.isspace() and depth == 0:
            return position
        position += 1
    if depth:
        raise Unparsed("open")
    return position


# Resolve an object word to ('port', names), ('other', kind) or raise Unparsed
def objects(word):
    if word.startswith("{") and word.endswith("}"):
        return [("port", word[1:-1].split())]
    if word.startswith("[") and word.endswith("]"):
        inner = tcl_words(word[1:-1])
        if not inner:
            raise Unparsed(f"empty command {word}")
        if inner[0] == "list":
            found = []
            for item in inner[1:]:
                found.extend(objects(item))
            return found
        if inner[0] == "get_ports":
            names = []
            for item in inner[1:]:
                if item == "-quiet":
                    continue
                if item.startswith(("-", "[")) or "$" in item:
                    raise Unparsed(f"get_ports with {item}")
                names.extend(item[1:-1].split() if item.startswith("{") else [item])
            return [("port", names)]
        if inner[0] in {"get_pins", "get_nets", "get_cells", "get_clocks"}:
            return [("other", inner[0])]
        raise Unparsed(f"objects from {inner[0]}")
    if "$" in word or word.startswith('"'):
        raise Unparsed(f"objects from {word}")
    return [("port", [word])]


# Match a port pattern as the timer does, with * and ? only
def names_port(patterns):
    for pattern in patterns:
        expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
        if re.fullmatch(expression, PORT):
            return True
    return False


def touches_port(found):
    return any(kind == "port" and names_port(value) for kind, value in found)


def positional(words, value_options, flags):
    left = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in value_options:
            index += 2
            continue
        if word in flags:
            index += 1
            continue
        if word.startswith("-") and not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word):
            raise Unparsed(f"{words[0]} option {word}")
        left.append(word)
        index += 1
    return left


# Follow the case analysis and input delays on the port through one SDC
def check_sdc(path, mode):
    misses = []
    if not path.is_file():
        report(f"{mode} SDC {path}: missing")
        return [f"{path.name} missing"]
    try:
        commands = sdc_commands(path.read_text())
    except Unparsed as error:
        report(f"{mode} SDC {path}: unparsed, {error}")
        return [f"{path.name} unparsed"]
    report(f"{mode} SDC {path}: {len(commands)} commands")
    if not any(words[0] == "create_clock" for _, words in commands):
        report(f"{mode} SDC: no create_clock, not a mode's constraints")
        misses.append(f"{path.name} no clock")

    case_value = None
    delays = []
    for number, words in commands:
        command = words[0]
        try:
            if command == "set_case_analysis":
                left = positional(words, set(), set())
                if len(left) != 2 or left[0] not in CASE_VALUES:
                    raise Unparsed(f"set_case_analysis {' '.join(words[1:])}")
                if touches_port(objects(left[1])):
                    case_value = CASE_VALUES[left[0]]
                    report(f"{mode} SDC line {number}: case analysis {left[0]} on {PORT}")
            elif command in {"unset_case_analysis", "remove_case_analysis"}:
                left = positional(words, set(), set())
                if len(left) != 1:
                    raise Unparsed(f"{command} {' '.join(words[1:])}")
                if touches_port(objects(left[0])):
                    case_value = None
                    report(f"{mode} SDC line {number}: case analysis on {PORT} removed")
            elif command == "set_input_delay":
                left = positional(words, DELAY_VALUE_OPTIONS, DELAY_FLAGS)
                if len(left) != 2:
                    raise Unparsed(f"set_input_delay {' '.join(words[1:])}")
                if touches_port(objects(left[1])):
                    delays.append(number)
                    report(f"{mode} SDC line {number}: input delay {left[0]} on {PORT}")
            elif command in {"remove_input_delay", "unset_input_delay"}:
                left = positional(words, REMOVE_DELAY_VALUE_OPTIONS, REMOVE_DELAY_FLAGS)
                if len(left) != 1:
                    raise Unparsed(f"{command} {' '.join(words[1:])}")
                if touches_port(objects(left[0])):
                    delays = []
                    report(f"{mode} SDC line {number}: input delays on {PORT} removed")
            elif re.search(rf"(?<![\w.]){PORT}(?![\w\[])", " ".join(words)):
                report(f"{mode} SDC line {number}: {command} names {PORT}")
        except Unparsed as error:
            report(f"{mode} SDC line {number}: unparsed, {error}")
            misses.append(f"{path.name} line {number} unparsed")

    expected = MODE_VALUES[mode]
    if case_value == expected:
        report(f"{mode} SDC: {PORT} held at {expected}, ok")
    else:
        held = "not held" if case_value is None else f"held at {case_value}"
        report(f"{mode} SDC: {PORT} {held}, expected case analysis {expected}, miss")
        misses.append(f"{mode} case analysis")
    if delays:
        report(f"{mode} SDC: {PORT} has an input delay (lines {', '.join(map(str, delays))}), miss")
        misses.append(f"{mode} input delay")
    else:
        report(f"{mode} SDC: no input delay on {PORT}, ok")
    return misses


# Parse a Liberty file into nested groups: (name, arguments, attributes, children)
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'[ \t\r]*("(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+)')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unparsed(f"character {position}: {text[position:position + 20]!r}")
            break
        tokens.append(match.group(1))
        position = match.end()

    root = ("", [], [], [])
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        if name == "\n":
            index += 1
            continue
        if name == "}":
            if len(stack) == 1:
                raise Unparsed("unbalanced }")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unparsed(f"statement {name} not closed")
        # A simple attribute ends at its semicolon or, where the writer left that out, at the line's end
        if tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in {";", "\n"}:
                end += 1
            if end == index + 2 or tokens[end - 1] in {"{", "}"}:
                raise Unparsed(f"attribute {name} without a value")
            stack[-1][2].append((name, " ".join(tokens[index + 2:end]).strip('"')))
            index = end + 1
            continue
        if tokens[index + 1] != "(":
            raise Unparsed(f"statement {name} {tokens[index + 1]}")
        close = tokens.index(")", index + 2)
        arguments = [word.strip('"') for word in tokens[index + 2:close] if word not in {",", "\n"}]
        after = tokens[close + 1] if close + 1 < len(tokens) else ""
        if after == "{":
            group = (name, arguments, [], [])
            stack[-1][3].append(group)
            stack.append(group)
            index = close + 2
        elif after == ";":
            stack[-1][2].append((name, " ".join(arguments)))
            index = close + 2
        else:
            raise Unparsed(f"statement {name}({', '.join(arguments)}) followed by {after!r}")
    if len(stack) != 1:
        raise Unparsed("group not closed at the end of the file")
    return root


def walk(group):
    yield group
    for child in group[3]:
        yield from walk(child)


# Each group with the name of the cell, bus or pin that holds it
def owned_groups(group, owner):
    if group[0] in {"cell", "bus", "pin"} and group[1]:
        owner = f"{group[0]} {group[1][0]}"
    yield group, owner
    for child in group[3]:
        yield from owned_groups(child, owner)


# Hold a functional model's arcs away from the port
def check_liberty(path):
    if not path.is_file():
        report(f"model {path}: missing")
        return [f"{path.name} missing"]
    try:
        root = liberty_groups(path.read_text())
    except (Unparsed, ValueError) as error:
        report(f"model {path}: unparsed, {error}")
        return [f"{path.name} unparsed"]
    cells = [group for library in root[3] if library[0] == "library"
             for group in library[3] if group[0] == "cell" and group[1] == [DESIGN]]
    if len(cells) != 1:
        report(f"model {path}: {len(cells)} cells named {DESIGN}, miss")
        return [f"{path.name} no cell"]
    cell = cells[0]

    misses = []
    timings = [group for group in walk(cell) if group[0] == "timing"]
    pins = {group[1][0]: group for group in walk(cell) if group[0] == "pin" and group[1]}
    reference = pins.get("req_valid")
    reference_arcs = [] if reference is None else [
        group for group in reference[3] if group[0] == "timing"
        and dict(group[2]).get("related_pin") == "clk"
        and dict(group[2]).get("timing_type") == "setup_rising"]
    report(f"model {path.name}: {len(pins)} pins, {len(timings)} timing groups, "
           f"req_valid setup to clk {'present' if reference_arcs else 'absent'}")
    if not reference_arcs:
        report(f"model {path.name}: no req_valid setup arc, so the model was not timed, miss")
        misses.append(f"{path.name} untimed")

    port = pins.get(PORT)
    if port is None:
        report(f"model {path.name}: no pin {PORT}, miss")
        misses.append(f"{path.name} no {PORT}")
    else:
        attributes = dict(port[2])
        port_arcs = [group for group in port[3] if group[0] == "timing"]
        report(f"model {path.name}: pin {PORT} {attributes.get('direction', 'without direction')}, "
               f"capacitance {attributes.get('capacitance', 'none')}, {len(port_arcs)} timing groups")
        if attributes.get("direction") != "input":
            misses.append(f"{path.name} {PORT} direction")
        for arc in port_arcs:
            arc_attributes = dict(arc[2])
            report(f"model {path.name}: {PORT} {arc_attributes.get('timing_type', 'arc')} "
                   f"to {arc_attributes.get('related_pin', '?')}, miss")
        if port_arcs:
            misses.append(f"{path.name} {PORT} arcs")

    # Look for the port in every other group's related pins or conditions
    own = set() if port is None else {id(group) for group in walk(port)}
    for group, owner in owned_groups(cell, DESIGN):
        if id(group) in own:
            continue
        for name, value in group[2]:
            if re.search(rf"(?<![\w.]){PORT}(?![\w\[])", value):
                report(f"model {path.name}: {name} {value} in {owner}, miss")
                misses.append(f"{path.name} {PORT} in {name}")
    if not misses:
        report(f"model {path.name}: no arc related to {PORT}, ok")
    return misses


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_view_modes.py VIEW_DIR")
    view_dir = Path(sys.argv[1])
    report(f"checking {PORT} in the views under {view_dir}")

    misses = []
    for mode in MODE_VALUES:
        misses += check_sdc(view_dir / f"{DESIGN}_{mode}.sdc", mode)
    for corner in CORNERS:
        misses += check_liberty(view_dir / f"{DESIGN}_{corner}.lib")

    if misses:
        report(f"FAIL, {len(misses)} misses ({', '.join(misses)})")
        sys.exit(1)
    report("PASS")


if __name__ == "__main__":
    main()
