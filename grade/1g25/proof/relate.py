#!/usr/bin/env python3
"""Turns the flattened miter into one combinational induction step.

Every register and free value of B0's copy is removed and driven from its
twin in the grade through the relation table, so that the current state pair
meets the relation by construction. The next value of each removed register
is asserted equal to the relation of its twin's next value, under the
table's next-cycle qualifier. The grade's registers and free values become
primary inputs. Usage: relate.py IN.il OUT.il TABLE B0PREFIXES GRADEPREFIXES
"""
import fnmatch
import re
import sys

STATE_CELLS = ("$dff", "$anyconst", "$anyseq")


def fail(text):
    print(f"relate: {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: relate.py IN.il OUT.il TABLE B0PREFIXES GRADEPREFIXES")
source, target, table_path, b0_list, grade_list = sys.argv[1:]
prefixes = list(zip(b0_list.split(","), grade_list.split(",")))

rules = []
for number, line in enumerate(open(table_path), 1):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if len(fields) not in (2, 4) or not re.fullmatch(r"same|append3|zero:\d+", fields[1]):
        fail(f"{table_path}:{number}: cannot read '{line.strip()}'")
    rules.append((fields[0], fields[1], fields[2:] or None))

lines = open(source).read().split("\n")
modules = [number for number, line in enumerate(lines) if line.startswith("module ")]
if len(modules) != 1:
    fail(f"expected one flattened module, found {len(modules)}")

widths = {}
ports = 0
for line in lines:
    tokens = line.split()
    if tokens and tokens[0] == "wire":
        widths[tokens[-1]] = int(tokens[tokens.index("width") + 1]) if "width" in tokens else 1
        for kind in ("input", "output"):
            if kind in tokens:
                ports = max(ports, int(tokens[tokens.index(kind) + 1]))

cells = []
number = 0
while number < len(lines):
    match = re.match(r"  cell (\S+) (\S+)\s*$", lines[number])
    if match:
        end = number
        while lines[end] != "  end":
            end += 1
        pins = {}
        for inner in lines[number + 1:end]:
            pin = re.match(r"    connect (\S+) (.+?)\s*$", inner)
            if pin:
                pins[pin.group(1)] = pin.group(2)
        first = number
        while lines[first - 1].startswith("  attribute "):
            first -= 1
        cells.append({"type": match.group(1), "start": first, "end": end, "pins": pins})
        number = end
    number += 1

drop = set()
added_wires = []
added = []
serial = [0]


def new_wire(width, direction=None):
    serial[0] += 1
    name = f"\\relate_{serial[0]}"
    global ports
    if direction:
        ports += 1
        added_wires.append(f"  wire width {width} {direction} {ports} {name}")
    else:
        added_wires.append(f"  wire width {width} {name}")
    widths[name] = width
    return name


def add_cell(kind, parameters, pins):
    serial[0] += 1
    added.append(f"  cell {kind} $relate_{serial[0]}")
    for key, value in parameters:
        added.append(f"    parameter \\{key} {value}")
    for key, value in pins:
        added.append(f"    connect \\{key} {value}")
    added.append("  end")


def whole(signal, width):
    """A wire that carries any signal, so that it can be sliced."""
    wire = new_wire(width)
    added.append(f"  connect {wire} {signal}")
    return wire


def mapped(rule, wire, width):
    """B0's value of a register from the grade's value, as a signal."""
    if rule == "same":
        return wire, width
    if rule == "append3":
        return f"{{ {wire} 3'000 }}", width + 3
    position = int(rule.split(":")[1])
    if position + 3 > width:
        fail(f"zero:{position} does not fit {wire}, width {width}")
    low = f" {wire} [{position - 1}:0]" if position else ""
    return f"{{ {wire} [{width - 1}:{position + 3}] 3'000{low} }}", width


def output_of(cell):
    signal = cell["pins"].get("\\Q", cell["pins"].get("\\Y"))
    match = re.fullmatch(r"(\\\S+)(?: \[(\d+)(?::(\d+))?\])?", signal or "")
    if not match:
        fail(f"state output is not one wire or slice: {signal}")
    name, high, low = match.groups()
    if high is None:
        return name, None, widths[name]
    low = high if low is None else low
    return name, (int(high), int(low)), int(high) - int(low) + 1


def owner(name):
    for mine, theirs in prefixes:
        if name.startswith("\\" + mine + "."):
            return mine, theirs
    return None


state = [cell for cell in cells if cell["type"] in STATE_CELLS]
others = [cell for cell in cells if cell["type"] not in STATE_CELLS
          and re.match(r"\$(dff|sdff|adff|aldff|dlatch|ff|mem|_)", cell["type"])]
if others:
    fail("unexpected state cells: " + ", ".join(sorted({cell["type"] for cell in others})))

def units_of(selected):
    """State grouped per wire when its slices cover the whole wire, else per slice."""
    slices = {}
    for cell in selected:
        name, part, width = output_of(cell)
        slices.setdefault(name, []).append((part, cell))
    units = {}
    for name, parts in slices.items():
        kinds = {cell["type"] for _, cell in parts}
        bits = sorted(bit for part, _ in parts
                      for bit in (range(part[1], part[0] + 1) if part else range(widths[name])))
        if len(kinds) == 1 and bits == list(range(widths[name])):
            ordered = sorted(parts, key=lambda item: -(item[0][1] if item[0] else 0))
            next_value = None
            if kinds == {"$dff"}:
                next_value = "{ " + " ".join(cell["pins"]["\\D"] for _, cell in ordered) + " }"
            units[(name, None)] = {"type": kinds.pop(), "cells": [cell for _, cell in parts],
                                   "signal": name, "width": widths[name], "next": next_value}
        else:
            for part, cell in parts:
                signal = cell["pins"].get("\\Q", cell["pins"].get("\\Y"))
                units[(name, part)] = {"type": cell["type"], "cells": [cell], "signal": signal,
                                       "width": output_of(cell)[2], "next": cell["pins"].get("\\D")}
    return units


b0_units = units_of([cell for cell in state if owner(output_of(cell)[0]) is not None])
grade_units = units_of([cell for cell in state if owner(output_of(cell)[0]) is None])

related = 0
qualified = 0
for (name, part), unit in sorted(b0_units.items(), key=lambda item: (item[0][0], item[0][1] or (0, 0))):
    mine, theirs = owner(name)
    local = mine + "." + name[len(mine) + 2:]
    twin = "\\" + theirs + "." + name[len(mine) + 2:]
    rule, qualifiers = "same", None
    for pattern, table_rule, table_qualifiers in rules:
        if fnmatch.fnmatchcase(local, pattern):
            rule, qualifiers = table_rule, table_qualifiers
            break
    twin_unit = grade_units.get((twin, part))
    if twin_unit is None or twin_unit["type"] != unit["type"]:
        fail(f"{local} {part or ''} has no twin {twin[1:]} of the same kind")
    if rule != "same" and part is not None:
        fail(f"{local} is only partly a register, so only rule 'same' applies")
    width = unit["width"]
    twin_width = twin_unit["width"]
    value, value_width = mapped(rule, whole(twin_unit["signal"], twin_width), twin_width)
    if value_width != width:
        fail(f"{local} is {width} bits, its rule '{rule}' gives {value_width}")
    for qualifier in qualifiers or []:
        if "\\" + qualifier not in widths:
            fail(f"qualifier {qualifier} is no wire of the miter")
    for cell in unit["cells"]:
        drop.update(range(cell["start"], cell["end"] + 1))

    # current value
    if qualifiers:
        free = new_wire(width, "input")
        choice = new_wire(width)
        add_cell("$mux", [("WIDTH", width)], [("A", free), ("B", value), ("S", "\\" + qualifiers[0]), ("Y", choice)])
        added.append(f"  connect {unit['signal']} {choice}")
        qualified += 1
    else:
        added.append(f"  connect {unit['signal']} {value}")

    # next value, for registers only
    if unit["type"] == "$dff":
        mine_next = whole(unit["next"], width)
        twin_next, _ = mapped(rule, whole(twin_unit["next"], twin_width), twin_width)
        same = new_wire(1)
        add_cell("$eq", [("A_SIGNED", 0), ("B_SIGNED", 0), ("A_WIDTH", width), ("B_WIDTH", width), ("Y_WIDTH", 1)],
                 [("A", mine_next), ("B", twin_next), ("Y", same)])
        enable = "\\" + qualifiers[1] if qualifiers else "1'1"
        add_cell("$assert", [], [("A", same), ("EN", enable)])
        related += 1

# the grade's state is free
freed = 0
for unit in grade_units.values():
    for cell in unit["cells"]:
        drop.update(range(cell["start"], cell["end"] + 1))
    added.append(f"  connect {unit['signal']} {new_wire(unit['width'], 'input')}")
    freed += 1

module_end = max(number for number, line in enumerate(lines) if line == "end")
out = []
for number, line in enumerate(lines):
    if number in drop:
        continue
    if number == module_end:
        out.extend(added)
    out.append(line)
    if number == modules[0]:
        out.extend(added_wires)
open(target, "w").write("\n".join(out))
print(f"relate: {related} registers related, {qualified} under a qualifier, {freed} grade state values made inputs")
