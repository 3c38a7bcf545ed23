#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "typ", "fast")
CAPACITANCE_SCALE = 1.12
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# A buffer or inverter is a delay cell when its delay at the smallest slew
# and load is at least this many times that of the fastest cell of the same
# function. Its drive counts as the smallest when its output resistance is
# within this factor of the weakest cell of that function.
DELAY_FACTOR = 2.0
DRIVE_FACTOR = 1.25


def fail(message):
    sys.exit(f"kit update: {message}")


# platform settings, read by Tcl as the flow reads them
def platform_settings():
    script = r"""
source flow/config/platform.tcl
set channel [open flow/timing.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set extraction\((rules|scale,[a-z]+)\) } $line]} {
    eval $line
  }
}
close $channel
foreach corner {slow typ fast} {
  puts "cell_lib,$corner\t$platform(cell_lib,$corner)"
}
puts "tech_lef\t$platform(tech_lef)"
puts "cell_lef\t$platform(cell_lef)"
puts "rules\t$extraction(rules)"
foreach corner {slow typ fast} {
  puts "scale,$corner\t$extraction(scale,$corner)"
}
puts "layer_rc\t[join $platform(layer_rc) " "]"
puts "signal_rc\t$platform(signal_rc)"
puts "clock_rc\t$platform(clock_rc)"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"flow/config/platform.tcl can't be read: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    for key in [f"cell_lib,{corner}" for corner in CORNERS] + ["tech_lef", "cell_lef", "rules"]:
        if not os.path.isfile(settings.get(key, "")):
            fail(f"no kit file for platform {key}: {settings.get(key)}")
    return settings


# Liberty groups and attributes, with the place of each group in the text
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


@dataclass
class Group:
    kind: str
    args: list
    start: int
    end: int = 0
    attributes: dict = field(default_factory=dict)
    children: list = field(default_factory=list)

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not match.group().isspace() and not match.group().startswith(("/*", "\\"))]
    stack = [Group("file", [], 0)]
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: ends inside a group")
        value = tokens[index][0]
        if expected is not None and value != expected:
            line = text.count("\n", 0, tokens[index][1]) + 1
            fail(f"{path}:{line}: expected '{expected}', found '{value}'")
        index += 1
        return value

    while index < len(tokens):
        name, start, _ = tokens[index]
        index += 1
        if name == "}":
            group = stack.pop()
            group.end = tokens[index - 1][2]
            if text.startswith("\n", group.end):
                group.end += 1
            continue
        separator = take()
        if separator == ":":
            value = []
            while peek() != ";":
                value.append(unquote(take()))
            take(";")
            stack[-1].attributes[name] = " ".join(value)
        elif separator == "(":
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(unquote(token))
            take(")")
            if peek() == "{":
                take("{")
                line_start = text.rfind("\n", 0, start) + 1
                group = Group(name, args, line_start)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                if peek() == ";":
                    take(";")
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            line = text.count("\n", 0, start) + 1
            fail(f"{path}:{line}: unparsed statement at '{name} {separator}'")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return text, libraries[0]


# Liberty functions: ' and ! invert, ^ is exclusive or, * & or a space is
# and, + and | are or, from the tightest binding
def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def advance():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = advance() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if advance() != ")":
                raise ValueError(text)
        elif token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif token in inputs:
            node = lambda values, pin=token: values[pin]
        else:
            raise ValueError(text)
        while peek() == "'":
            advance()
            node = lambda values, inner=node: not inner(values)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            advance()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) != right(values)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                advance()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) and right(values)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            advance()
            left, right = node, conjunction()
            node = lambda values, left=left, right=right: left(values) or right(values)
        return node

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result


def truth_table(function, inputs):
    return tuple(bool(function(dict(zip(inputs, bits))))
                 for bits in itertools.product((False, True), repeat=len(inputs)))


# The complement of an AND-OR-invert is monotone, and its smallest true
# input sets are its AND terms: disjoint, covering every input, at least two
# of them and at least one with two inputs or more.
def and_or_terms(table, inputs):
    complement = {frozenset(pin for pin, bit in zip(inputs, bits) if bit): not value
                  for bits, value in zip(itertools.product((False, True), repeat=len(inputs)), table)}
    for ones, value in complement.items():
        if value and any(not complement[ones | {pin}] for pin in inputs):
            return None
    minimal = [ones for ones, value in complement.items()
               if value and not any(complement[ones - {pin}] for pin in ones)]
    if len(minimal) < 2 or max(len(term) for term in minimal) < 2:
        return None
    if sum(len(term) for term in minimal) != len(inputs) or set().union(*minimal) != set(inputs):
        return None
    return minimal


def table_values(group):
    rows = group.attributes.get("values", [[]])[0]
    loads = group.attributes.get("index_2", [[""]])[0][0]
    return [[float(value) for value in row.split(",")] for row in rows], [float(value) for value in loads.split(",")]


# delay at the smallest slew and load, and the output resistance (kohm) along
# the first slew row, each the mean of rise and fall over the data arcs
def arc_figures(pin, inputs):
    delays, resistances = [], []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") not in inputs:
            continue
        if timing.attributes.get("timing_type", "combinational") != "combinational":
            continue
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.find(kind):
                rows, loads = table_values(table)
                delays.append(rows[0][0])
                resistances.append((rows[0][-1] - rows[0][0]) / (loads[-1] - loads[0]))
    if not delays:
        return None, None
    return sum(delays) / len(delays), sum(resistances) / len(resistances)


@dataclass
class Cell:
    name: str
    inputs: list
    function: str = ""
    kind: str = ""
    enable: str = ""
    delay: float = None
    resistance: float = None


SEQUENTIAL = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def describe_cells(library, path):
    cells = []
    for group in library.find("cell"):
        pins = group.find("pin")
        inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        cell = Cell(group.args[0], inputs)
        cells.append(cell)
        if any(group.find(kind) for kind in SEQUENTIAL) or "clock_gating_integrated_cell" in group.attributes:
            continue
        if len(outputs) != 1 or "function" not in outputs[0].attributes:
            continue
        output = outputs[0]
        cell.function = output.attributes["function"]
        enable = output.attributes.get("three_state")
        data = [pin for pin in inputs if pin != enable]
        try:
            table = truth_table(parse_function(cell.function, data), data)
        except (ValueError, KeyError, IndexError):
            fail(f"{path}: function '{cell.function}' of {cell.name} can't be parsed")
        if len(data) == 1:
            single = {(False, True): "buffer", (True, False): "inverter"}.get(table)
            if single:
                cell.kind = "tri-state " + single if enable else single
                cell.enable = enable or ""
                cell.delay, cell.resistance = arc_figures(output, data)
                if cell.delay is None:
                    fail(f"{path}: {cell.name} has no delay table")
        elif not enable and and_or_terms(table, data):
            cell.kind = "and-or-invert"
    return cells


def query(cells):
    banned = {}
    for kind in ("buffer", "inverter"):
        family = [cell for cell in cells if cell.kind == kind]
        if not family:
            fail(f"the library has no {kind}")
        fastest = min(cell.delay for cell in family)
        for cell in family:
            if cell.delay >= DELAY_FACTOR * fastest:
                banned[cell.name] = (f"delay cell, {cell.delay:.3f} ns at the smallest slew and load, "
                                     f"{cell.delay / fastest:.1f} times the fastest {kind}")
        plain = [cell for cell in family if cell.name not in banned]
        weakest = max(cell.resistance for cell in plain)
        strongest = min(cell.resistance for cell in plain)
        for cell in plain:
            if cell.resistance * DRIVE_FACTOR >= weakest:
                banned[cell.name] = (f"{kind} at the smallest drive, {cell.resistance:.2f} kohm "
                                     f"({kind}s span {weakest:.2f} to {strongest:.2f})")
    for cell in cells:
        if cell.kind == "and-or-invert" and len(cell.inputs) == 4:
            banned[cell.name] = f"four-input AND-OR-invert, {cell.function}"
    return dict(sorted(banned.items()))


def kept_notes(cells, banned):
    notes = {}
    for cell in cells:
        if cell.kind.startswith("tri-state"):
            notes[cell.name] = (f"{cell.kind}, enable {cell.enable}: a second input and a three-state "
                                f"output, outside the {cell.kind.split()[1]}s by function "
                                f"({cell.resistance:.2f} kohm)")
        elif cell.kind == "and-or-invert" and cell.name not in banned:
            notes[cell.name] = f"AND-OR-invert with {len(cell.inputs)} inputs, {cell.function}"
    return dict(sorted(notes.items()))


def without_groups(text, groups, header):
    pieces, position = [header], 0
    for group in sorted(groups, key=lambda group: group.start):
        pieces.append(text[position:group.start])
        position = group.end
    pieces.append(text[position:])
    return "".join(pieces)


def write(path, text):
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)


# Liberty at each corner, without the banned cells
def update_liberty(libraries, banned, out):
    for corner, (path, text, library) in libraries.items():
        removed = [group for group in library.find("cell") if group.args[0] in banned]
        if len(removed) != len(banned):
            fail(f"{path}: holds {len(removed)} of the {len(banned)} banned cells")
        header = f"/* kit's late update by eco/kit_update.py: {', '.join(banned)} removed from {path} */\n"
        updated = without_groups(text, removed, header)
        target = os.path.join(out, f"sg13g2_stdcell_{corner}.lib")
        write(target, updated)
        _, check_library = parse_liberty(target)
        left = [group.args[0] for group in check_library.find("cell")]
        if any(name in banned for name in left) or len(left) != len(library.find("cell")) - len(banned):
            fail(f"{target}: the written library does not parse back to the kit's less the banned cells")


# cell LEF without the banned macros
def update_lef(path, banned, out):
    with open(path) as handle:
        text = handle.read()
    removed = 0
    for name in banned:
        pattern = re.compile(rf"^MACRO {re.escape(name)}\s*\n.*?^END {re.escape(name)}\s*\n\n?", re.M | re.S)
        text, count = pattern.subn("", text)
        removed += count
    if removed != len(banned):
        fail(f"{path}: found {removed} of the {len(banned)} banned macros")
    header = f"# kit's late update by eco/kit_update.py: {', '.join(banned)} removed from {path}\n"
    write(os.path.join(out, "sg13g2_stdcell.lef"), header + text)


def routing_levels(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)
    return {name: level for level, name in enumerate(layers, 1)}


# The rules give each wire layer ("Metal N", by its routing level in the
# technology LEF) tables by its surroundings (OVER a lower level, UNDER an
# upper one, both, DIAGUNDER), one row a spacing: spacing, coupling
# capacitance, capacitance to ground (fringe and area in one figure, for the
# one width that each layer has), resistance. Both capacitance columns of
# every table of Metal1 to Metal5 are scaled, their coupling to the TopMetal
# layers above included, while the TopMetal layers' own tables stay as they
# are. RESOVER tables hold resistance against two spacings and are left alone.
def update_rules(path, levels, out, spread):
    scaled_levels = {levels[name] for name in SCALED_LAYERS}
    if max(scaled_levels) >= max(levels.values()):
        fail("Metal1 to Metal5 are not below the TopMetal layers in the technology LEF")
    with open(path) as handle:
        source = handle.readlines()

    def scaled(corner_scale):
        lines, rows, table = [], 0, None
        for line in source:
            words = line.split()
            if words[:1] == ["Metal"]:
                table = (int(words[1]), words[2])
            elif words[:1] in (["END"], ["DIST"], ["WIDTH"]):
                pass
            elif table and len(words) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", word) for word in words):
                if table[1] != "RESOVER":
                    scale = corner_scale * (CAPACITANCE_SCALE if table[0] in scaled_levels else 1.0)
                    if scale != 1.0:
                        words[1] = f"{float(words[1]) * scale:.9g}"
                        words[2] = f"{float(words[2]) * scale:.9g}"
                        line = " ".join(words) + "\n"
                    if table[0] in scaled_levels:
                        rows += 1
            elif words and table:
                fail(f"{path}: unparsed line in the table {table}: {line.strip()}")
            lines.append(line)
        if rows == 0:
            fail(f"{path}: no capacitance row of Metal1 to Metal5 found")
        return "".join(lines), rows

    # The flow's rules, which its timing scales by corner as the SPEF's
    # C_UNIT, and one set a corner for sign-off, which applies no corner
    # spread to a corner that names its own rules: every layer's capacitance
    # there carries that corner's factor as well (flow/timing.tcl,
    # extraction(scale,CORNER), the spread that sign-off gives the kit's
    # rules at each corner).
    text, rows = scaled(1.0)
    write(os.path.join(out, "IHP_rcx_patterns_eco.rules"), text)
    for corner in CORNERS:
        write(os.path.join(out, f"IHP_rcx_patterns_eco_{corner}.rules"), scaled(spread[corner])[0])
    return rows


# estimates before extraction, for a session that has run set_wire_estimates
def update_layer_rc(settings, out):
    values = settings["layer_rc"].split()
    lines = ["# kit's late update by eco/kit_update.py: the platform's estimates with capacitance "
             f"x{CAPACITANCE_SCALE} on Metal1 to Metal5"]
    layers = set()
    for layer, resistance, capacitance in zip(values[0::3], values[1::3], values[2::3]):
        if layer in SCALED_LAYERS:
            capacitance = f"{float(capacitance) * CAPACITANCE_SCALE:.9g}"
            layers.add(layer)
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance}")
    if layers != set(SCALED_LAYERS):
        fail(f"platform(layer_rc) lacks {sorted(set(SCALED_LAYERS) - layers)}")
    lines.append("# signal and clock estimates, which are not by layer, scaled alike")
    for kind in ("signal", "clock"):
        resistance, capacitance = settings[f"{kind}_rc"].split()
        capacitance = f"{float(capacitance) * CAPACITANCE_SCALE:.9g}"
        lines.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {capacitance}")
    write(os.path.join(out, "layer_rc.tcl"), "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit_update")
    out = parser.parse_args().out
    os.makedirs(out, exist_ok=True)
    settings = platform_settings()

    # the query, which must agree at every corner
    libraries, banned = {}, {}
    for corner in CORNERS:
        path = settings[f"cell_lib,{corner}"]
        text, library = parse_liberty(path)
        cells = describe_cells(library, path)
        libraries[corner] = (path, text, library)
        banned[corner] = query(cells)
        if corner == "typ":
            typical_cells = cells
    for corner in CORNERS:
        if list(banned[corner]) != list(banned["typ"]):
            fail(f"the {corner} corner bans {list(banned[corner])}, the typical {list(banned['typ'])}")
    banned = banned["typ"]
    notes = kept_notes(typical_cells, banned)

    print("banned by the kit's late update (figures of the typical corner):")
    width = max(len(name) for name in list(banned) + list(notes))
    for name, reason in banned.items():
        print(f"  {name:{width}}  {reason}")
    print("not banned:")
    for name, reason in notes.items():
        print(f"  {name:{width}}  {reason}")

    update_liberty(libraries, banned, out)
    update_lef(settings["cell_lef"], banned, out)
    spread = {corner: float(settings[f"scale,{corner}"]) for corner in CORNERS}
    rows = update_rules(settings["rules"], routing_levels(settings["tech_lef"]), out, spread)
    update_layer_rc(settings, out)
    print(f"extraction rules: capacitance x{CAPACITANCE_SCALE} on {rows} rows of Metal1 to Metal5")
    print("sign-off's rules a corner, every layer's capacitance times the corner's spread: "
          + ", ".join(f"{corner} x{spread[corner]}" for corner in CORNERS))

    write(os.path.join(out, "banned.txt"), "".join(name + "\n" for name in banned))
    print(f"written to {out}: banned.txt, sg13g2_stdcell_{{slow,typ,fast}}.lib, sg13g2_stdcell.lef, "
          "IHP_rcx_patterns_eco.rules, IHP_rcx_patterns_eco_{slow,typ,fast}.rules, layer_rc.tcl")


if __name__ == "__main__":
    main()
