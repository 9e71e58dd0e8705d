#!/usr/bin/env python3
"""Turns every flop behind an ICG cell into an enable flop on the ungated clock.

The ICG latch is open while CLK is low, so at a rising edge the flop behind it
loads exactly when ENA or SE was high before the edge. That is a $dffe on CLK
with EN = ENA | SE, which the SMT back end can read, unlike the latch and the
derived clock. Usage: gate_enable.py IN.il OUT.il
"""
import re
import sys

GATE_CELL = "\\ICGx1_ASAP7_75t_L"


def fail(text):
    print(f"gate_enable: {text}", file=sys.stderr)
    sys.exit(1)


def read_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"\s*cell (\S+) (\S+)\s*$", lines[index])
        if match:
            end = index
            while lines[end].strip() != "end":
                end += 1
            cells.append((index, end, match.group(1), match.group(2)))
            index = end
        index += 1
    return cells


def connections(lines, start, end):
    result = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*connect (\S+) (.+?)\s*$", line)
        if match:
            result[match.group(1)] = match.group(2)
    return result


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_enable.py IN.il OUT.il")
    lines = open(sys.argv[1]).read().split("\n")
    cells = read_cells(lines)
    gates = {}
    for start, end, kind, name in cells:
        if kind == GATE_CELL:
            pins = connections(lines, start, end)
            if set(pins) != {"\\CLK", "\\ENA", "\\SE", "\\GCLK"}:
                fail(f"gate {name} has pins {sorted(pins)}")
            gates[pins["\\GCLK"]] = (name, pins)
    if not gates:
        fail("no clock gate found")

    drop = set()
    edits = {}
    added = []
    declared = []
    for number, (gated, (name, pins)) in enumerate(sorted(gates.items())):
        enable = f"\\gate_enable_{number}"
        declared.append(f"  wire {enable}")
        added.append(f"  cell $or $gate_enable_or_{number}")
        added.append("    parameter \\A_SIGNED 0")
        added.append("    parameter \\B_SIGNED 0")
        added.append("    parameter \\A_WIDTH 1")
        added.append("    parameter \\B_WIDTH 1")
        added.append("    parameter \\Y_WIDTH 1")
        added.append("    connect \\A " + pins["\\ENA"])
        added.append("    connect \\B " + pins["\\SE"])
        added.append(f"    connect \\Y {enable}")
        added.append("  end")
        gates[gated] = (name, pins, enable)

    moved = 0
    for start, end, kind, name in cells:
        if kind == GATE_CELL:
            drop.update(range(start, end + 1))
            continue
        pins = connections(lines, start, end)
        used = [pin for pin, signal in pins.items() if signal in gates]
        if not used:
            continue
        if kind != "$dff" or used != ["\\CLK"]:
            fail(f"cell {name} of type {kind} uses a gated clock on {used}")
        _, gate_pins, enable = gates[pins["\\CLK"]]
        edits[start] = lines[start].replace("cell $dff ", "cell $dffe ", 1)
        for line_number in range(start + 1, end):
            if re.match(r"\s*connect \\CLK ", lines[line_number]):
                edits[line_number] = "    connect \\CLK " + gate_pins["\\CLK"] + "\n    connect \\EN " + enable
        edits[end] = "    parameter \\EN_POLARITY 1'1\n  end"
        moved += 1

    module_start = max(number for number in range(min(drop)) if re.match(r"module ", lines[number]))
    module_end = min(number for number in range(max(drop), len(lines)) if re.match(r"end\s*$", lines[number]))
    out = []
    for number, line in enumerate(lines):
        if number in drop:
            continue
        if number == module_end:
            out.extend(added)
            added = []
        out.append(edits.get(number, line))
        if number == module_start:
            out.extend(declared)
    open(sys.argv[2], "w").write("\n".join(out))
    print(f"gate_enable: {len(gates)} gates, {moved} flops moved to enables")


main()
