#!/usr/bin/env python3
"""Compare the outline and the pins of two revisions of the block.

usage: compare_pins.py lef OLD.lef NEW.lef
       compare_pins.py def OLD.def NEW.def

lef: the abstracts' SIZE and, for every PIN, its direction, use and each
port shape (layer and rectangle), in any order. def: the DIEAREA and, for
every pin of the PINS section, its net, direction, use, layer shapes,
placement status, location and orientation. Obstructions, rows and
everything else are not compared. Prints the count of pins compared and
each difference, and exits 1 on any difference, and on a file with no pin
or no outline, since a comparison that read nothing must not pass.
"""
import re
import sys


def fail(message):
    print(f"compare_pins: FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die is None:
        fail(f"no DIEAREA in {path}")
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        fail(f"no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins[words[1]] = " ".join(words[2:])
    return " ".join(die.group(1).split()), pins


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "def"):
        sys.exit(__doc__)
    reader = read_lef if sys.argv[1] == "lef" else read_def
    old_outline, old_pins = reader(sys.argv[2])
    new_outline, new_pins = reader(sys.argv[3])
    if not old_pins or not new_pins:
        fail("a file holds no pin")
    differences = []
    if old_outline != new_outline:
        differences.append(f"outline {old_outline} against {new_outline}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} only in {sys.argv[2]}")
        elif name not in old_pins:
            differences.append(f"pin {name} only in {sys.argv[3]}")
        elif old_pins[name] != new_pins[name]:
            old, new = str(old_pins[name]), str(new_pins[name])
            start = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), 0)
            start = max(0, start - 40)
            differences.append(f"pin {name}: ...{old[start:start + 120]} against ...{new[start:start + 120]}")
    print(f"compare_pins: {sys.argv[1]} outline {new_outline}, {len(old_pins)} and {len(new_pins)} pins compared")
    for difference in differences[:20]:
        print(f"compare_pins: differs: {difference}")
    if differences:
        fail(f"{len(differences)} differences")
    print("compare_pins: PASS: outline and pins equal")


if __name__ == "__main__":
    main()
