#!/usr/bin/env python3
"""Adds the state relation of the two copies to a flattened miter in RTLIL.

Every flop of the B0 copy whose output is a whole wire B0PREFIX.NAME and whose
twin GRADEPREFIX.NAME exists with the same width is asserted equal to it from
the second step on and assumed equal in the first. Names given with --skip
carry the residue count in different units and are related in the miter's own
source instead. Prefixes are comma-separated lists taken in pairs, and skipped names carry the
B0 prefix. Usage: relate.py IN.il OUT.il B0PREFIXES GRADEPREFIXES [--skip NAME ...]
"""
import re
import sys


def fail(text):
    print(f"relate: {text}", file=sys.stderr)
    sys.exit(1)


arguments = sys.argv[1:]
if len(arguments) < 4:
    fail("usage: relate.py IN.il OUT.il B0PREFIX GRADEPREFIX [--skip NAME ...]")
source, target, b0_prefix, grade_prefix = arguments[:4]
skip = set()
if len(arguments) > 4:
    if arguments[4] != "--skip":
        fail(f"unknown option {arguments[4]}")
    skip = set(arguments[5:])

lines = open(source).read().split("\n")
widths = {}
for line in lines:
    tokens = line.split()
    if tokens and tokens[0] == "wire":
        widths[tokens[-1]] = int(tokens[tokens.index("width") + 1]) if "width" in tokens else 1

flops = []
for number, line in enumerate(lines):
    if re.match(r"\s*cell \$(dff|dffe|sdff|sdffe|adff|adffe) ", line):
        end = number
        while lines[end].strip() != "end":
            end += 1
        for inner in lines[number:end]:
            if re.match(r"\s*connect \\Q ", inner):
                match = re.match(r"\s*connect \\Q (\\\S+)(?: \[\d+(?::\d+)?\])?\s*$", inner)
                if not match:
                    fail(f"flop output not one wire or slice: {inner.strip()}")
                flops.append(match.group(1))

pairs = []
unmatched = []
used_skip = set()
prefixes = list(zip(b0_prefix.split(","), grade_prefix.split(",")))
for name in sorted(set(flops)):
    owner = [(mine, theirs) for mine, theirs in prefixes if name.startswith("\\" + mine + ".")]
    if not owner:
        continue
    mine, theirs = owner[0]
    local = mine + "." + name[len(mine) + 2:]
    if local in skip:
        used_skip.add(local)
        continue
    twin = "\\" + theirs + "." + name[len(mine) + 2:]
    if twin in widths and widths[twin] == widths[name]:
        pairs.append((name, twin, widths[name]))
    else:
        unmatched.append(local)

if unmatched:
    fail("flops of B0 without a twin of the same width: " + ", ".join(unmatched))
if skip - used_skip:
    fail("skipped names that are no flop of B0: " + ", ".join(sorted(skip - used_skip)))
for needed in ("\\relate_initial", "\\relate_started"):
    if needed not in widths:
        fail(f"miter has no wire {needed[1:]}")

added = []
for number, (name, twin, width) in enumerate(pairs):
    same = f"\\relate_same_{number}"
    added.append(f"  wire {same}")
    added.append(f"  cell $eq $relate_eq_{number}")
    added.append("    parameter \\A_SIGNED 0")
    added.append("    parameter \\B_SIGNED 0")
    added.append(f"    parameter \\A_WIDTH {width}")
    added.append(f"    parameter \\B_WIDTH {width}")
    added.append("    parameter \\Y_WIDTH 1")
    added.append(f"    connect \\A {name}")
    added.append(f"    connect \\B {twin}")
    added.append(f"    connect \\Y {same}")
    added.append("  end")
    added.append(f"  cell $assert $relate_assert_{number}")
    added.append(f"    connect \\A {same}")
    added.append("    connect \\EN \\relate_started")
    added.append("  end")
    added.append(f"  cell $assume $relate_assume_{number}")
    added.append(f"    connect \\A {same}")
    added.append("    connect \\EN \\relate_initial")
    added.append("  end")

anchor = next(number for number, line in enumerate(lines) if line.split()[-1:] == ["\\relate_started"])
module_end = min(number for number in range(anchor, len(lines)) if re.match(r"end\s*$", lines[number]))
lines[module_end:module_end] = added
open(target, "w").write("\n".join(lines))
print(f"relate: {len(pairs)} flops of {b0_prefix} tied to {grade_prefix}, {len(used_skip)} related by hand")
