#!/usr/bin/env python3
# usage: base_layers.py [--move-one] [--tech LYT] A0.gds B0.gds
# XOR of every layer below M1 of two layouts. M1 and the layers above it are
# read from the kit's KLayout layer map. With --move-one, one cell of B0 is
# shifted by a placement site first, and the check must then fail.

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--move-one", action="store_true")
parser.add_argument("--tech", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("a0")
parser.add_argument("b0")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL base layers: {message}")
    sys.exit(1)


for path in (arguments.tech, arguments.a0, arguments.b0):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# metal and via layers from M1 up, by GDS layer number
with open(arguments.tech) as handle:
    tech = handle.read()
routing = set()
for name, layer in re.findall(r"'(M[0-9]+|V[0-9]+)(?:\.\w+)? *: *([0-9]+)/[0-9]+'", tech):
    if name.startswith("M") or int(name[1:]) >= 1:
        routing.add(int(layer))
if not {19, 20}.issubset(routing) or 18 in routing:
    fail(f"unexpected layer map in {arguments.tech}: {sorted(routing)}")

start = time.time()
layouts = []
for path in (arguments.a0, arguments.b0):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    layouts.append(layout)
a0, b0 = layouts
if a0.dbu != b0.dbu:
    fail(f"database units differ: {a0.dbu} and {b0.dbu}")

if arguments.move_one:
    top = b0.top_cell()
    instances = sorted((instance for instance in top.each_inst()),
                       key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    if not instances:
        fail(f"{arguments.b0} has no cell instances to move")
    moved = instances[len(instances) // 2]
    site = round(0.054 / b0.dbu)
    print(f"moved: {moved.cell.name} at {moved.trans.disp} by {site} database units in x")
    moved.transform(db.Trans(db.Vector(site, 0)))


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in routing:
            found[(info.layer, info.datatype)] = index
    return found


layers_a0 = base_layers(a0)
layers_b0 = base_layers(b0)
differences = 0
print(f"{'layer':>8} {'A0 shapes':>11} {'B0 shapes':>11} {'XOR':>7}")
for key in sorted(set(layers_a0) | set(layers_b0)):
    regions = []
    for layout, layers in ((a0, layers_a0), (b0, layers_b0)):
        region = db.Region()
        if key in layers:
            region = db.Region(layout.top_cell().begin_shapes_rec(layers[key]))
        regions.append(region)
    xor = regions[0] ^ regions[1]
    count = xor.count()
    differences += count
    print(f"{key[0]:>5}/{key[1]:<2} {regions[0].count():>11} {regions[1].count():>11} {count:>7}")

print(f"base layers: {len(set(layers_a0) | set(layers_b0))}, routing layers left out: "
      f"{sorted(routing)}, {time.time() - start:.0f} s")
if differences:
    fail(f"{differences} XOR shapes between {arguments.a0} and {arguments.b0}")
print(f"PASS base layers: {arguments.a0} and {arguments.b0} are identical below M1")
