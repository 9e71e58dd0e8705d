# python3 scripts/size_breakdown.py NETLIST [--def DEF] [--reference NETLIST]
# counts the cells of a flat txmac netlist by unit and by the flow step that
# added them, and stops on any instance that no rule places
import argparse
import collections
import re
import sys

# units, by register name
UNITS = [
    ("context forwarding, residue and history registers",
     r"u_merge\.(r[0-4]_match_q|r0_(fields|wide|fcs)_select_q|r[134]_fields_q|r[1-4]_residue_q"
     r"|context_(write|read)_\w+|history_context)[\[$]"),
    ("512-bit data pipeline",
     r"u_merge\.(r0_data_q|r[12]_data_q|r[2-6]_word_(data|ctrl|valid)_q|r6_channel_q|pcs_\w+)[\[$]"),
    ("CRC and FCS",
     r"u_merge\.(u_crc\.|r[1-5]_(old_)?fcs_q[\[$]|r[2-5]_(old|new)_fcs_(lane|enable)_q[\[$])"),
    ("merge control (state, count and deficit loop, events)", r"u_merge\."),
    ("statistics", r"u_stats\."),
    ("calendar", r"u_calendar\."),
    ("context store (init sweep)", r"u_context\."),
    ("register block, ring node, synchronizers", r"u_(regs|ring|core_reset_sync|ring_reset_sync)\."),
]

# cells that the flow adds, by instance name
STEPS = [
    ("clock trunk", r"clk_trunk_\d+$"),
    ("clock roots and macro clock buffers", r"clk_(free|macro)_root_\d+_\d+$|clk_macro_u_\w+$"),
    ("clock tree buffers (clkbuf)", r"clkbuf_\S+$"),
    ("clock dummy loads (clkload)", r"clkload\d+$"),
    ("clock balance buffers (clk_delay)", r"clk_delay_\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers (place, wire, load_slew, rebuffer)", r"(place|wire|load_slew|rebuffer)\d+$"),
    ("port buffers", r"(input|output)\d+$|scan_(in|out)_\d+_buffer$"),
    ("spare cells", r"spare_c\d+r\d+_\w+$"),
]

CLOCK_GATES = "clock gates"
TIES = "tie cells"
SYNTH_BUFFERS = "buffers from synthesis"
MACROS = "macros (not counted as cells)"

ROWS = [name for name, _ in UNITS] + [CLOCK_GATES, TIES, SYNTH_BUFFERS] + [name for name, _ in STEPS]

PHYSICAL = [
    ("tap cells", r"TAP_TAPCELL_ROW_\S+$", r"TAPCELL_ASAP7_75t_(L|SL)$"),
    ("row end cells", r"PHY_EDGE_ROW_\S+$", r"TAPCELL_ASAP7_75t_(L|SL)$"),
    ("filler cells", r"FILLER_\S+$", r"FILLER\w*_ASAP7_75t_(L|SL)$"),
    ("decap cells", r"FILLER_\S+$", r"DECAP\w*_ASAP7_75t_(L|SL)$"),
]

MACRO_CELL = "fakeregfile_64x64"
CLOCK_PINS = {"CLK", "rclk", "wclk"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def fail(message):
    print("size_breakdown: " + message, file=sys.stderr)
    sys.exit(1)


def family(cell):
    if cell == MACRO_CELL:
        return "macro"
    match = re.match(r"([A-Z]+[A-Z0-9]*?)(x\w+)?_ASAP7_75t_(L|SL|R|SRAM)$", cell)
    if not match:
        fail(f"cell {cell} is not a kit cell or the macro")
    name = match.group(1)
    if name.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TIE"):
        return "tie"
    if name.startswith("BUF") or name.startswith("HB"):
        return "buffer"
    return "logic"


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        fail(f"{path} holds {tokens.count('module')} modules, expected one flat module")

    widths = {}
    outputs = set()
    instances = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def bits(words):
        # [a:b] name, name, ...
        low, high = 0, 0
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        names = [word.lstrip("\\") for word in words if word != ","]
        if high == low:
            return names, None
        return names, (low, high)

    def nets(words):
        # one connection: name, name[i], name[a:b], {...} or a constant
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in "{},":
                index += 1
                continue
            if "'" in word:
                index += 1
                continue
            name = word.lstrip("\\")
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    result.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            if name in widths and widths[name]:
                low, high = widths[name]
                result += [f"{name}[{bit}]" for bit in range(max(low, high), min(low, high) - 1, -1)]
            else:
                result.append(name)
            index += 1
        return result

    statement()
    while position < len(tokens):
        if tokens[position] == "endmodule":
            break
        words = statement()
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            names, span = bits(words[1:])
            for name in names:
                widths[name] = span
                if keyword == "output":
                    if span:
                        low, high = span
                        outputs.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
                    else:
                        outputs.add(name)
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled ({' '.join(words[:6])} ...)")
        if len(words) < 3 or words[2] != "(":
            fail(f"{path}: cannot read the statement {' '.join(words[:8])}")
        cell, name = words[0], words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                fail(f"{path}: instance {name} has a connection by order")
            pin = words[index + 1]
            depth, start = 1, index + 3
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                index += 1
            pins[pin] = nets(words[start:index - 1])
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances, outputs


def is_output(cell, pin):
    if cell == MACRO_CELL:
        return pin.endswith("_out")
    return pin in OUTPUT_PINS


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def step_of(name):
    for step, pattern in STEPS:
        if re.match(pattern, name):
            return step
    return None


def port_unit(net):
    port = net.split("[")[0]
    if port.startswith("pcs_"):
        return "512-bit data pipeline"
    if port.startswith("pb_req_"):
        return "calendar"
    if port.startswith(("ring_out_", "scan_out")):
        return "register block, ring node, synchronizers"
    return None


def spread(instances, kinds, drivers, group, frontier, order):
    # One level of gates a pass, each gate taking the unit that most of its
    # loads on the level below belong to. Buffers add no level, so that the
    # buffers of synthesis and of repair leave the split unchanged.
    while frontier:
        level = list(frontier)
        grown = level
        while grown:
            grown = vote(instances, kinds, drivers, group, grown, order, buffers=True)
            level += grown
        frontier = vote(instances, kinds, drivers, group, level, order, buffers=False)


def vote(instances, kinds, drivers, group, loads, order, buffers):
    votes = collections.defaultdict(collections.Counter)
    for name in loads:
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if is_output(cell, pin) or pin in CLOCK_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if not driver or driver in group or kinds[driver] in ("flop", "gate", "macro"):
                    continue
                if (kinds[driver] == "buffer") == buffers:
                    votes[driver][group[name]] += 1
    for driver, counter in votes.items():
        group[driver] = max(counter.items(), key=lambda item: (item[1], -order[item[0]]))[0]
    return list(votes)


def classify(instances, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if is_output(cell, pin):
                for net in nets:
                    drivers[net] = name

    # registers, gates and macros are placed by name, and logic goes with the
    # unit of the nearest register that it feeds
    kinds = {name: family(cell) for name, (cell, _) in instances.items()}
    group = {}
    frontier = []
    for name, kind in kinds.items():
        if kind in ("flop", "gate", "macro"):
            unit = "spare cells" if step_of(name) == "spare cells" else unit_of(name)
            if unit is None:
                fail(f"register {name} ({instances[name][0]}) belongs to no unit")
            group[name] = unit
            frontier.append(name)
    for net in outputs:
        driver = drivers.get(net)
        if driver and driver not in group and kinds[driver] not in ("flop", "gate", "macro"):
            unit = port_unit(net)
            if unit is None:
                fail(f"output {net} belongs to no unit")
            group.setdefault(driver, unit)
            frontier.append(driver)

    order = {unit: index for index, unit in enumerate(ROWS)}
    spread(instances, kinds, drivers, group, frontier, order)

    # Logic kept for the metal-only change feeds no register, so it goes with
    # the unit that names its output net.
    frontier = []
    for name, (cell, pins) in instances.items():
        if name in group or kinds[name] in ("flop", "gate", "macro"):
            continue
        named = [unit_of(net) for pin, nets in pins.items() if is_output(cell, pin) for net in nets]
        if any(named):
            group[name] = next(unit for unit in named if unit)
            frontier.append(name)
    spread(instances, kinds, drivers, group, frontier, order)

    rows = collections.Counter()
    macros = 0
    for name, (cell, _) in instances.items():
        kind = kinds[name]
        step = step_of(name)
        if kind == "macro":
            macros += 1
        elif step:
            rows[step] += 1
        elif kind == "tie":
            rows[TIES] += 1
        elif kind == "gate":
            rows[CLOCK_GATES] += 1
        elif kind == "buffer" and re.match(r"_\d+_$", name):
            rows[SYNTH_BUFFERS] += 1
        elif kind == "flop":
            rows[group[name]] += 1
        elif not re.match(r"_\d+_$", name) and not unit_of(name):
            fail(f"instance {name} ({cell}) matches no naming rule")
        elif name in group:
            rows[group[name]] += 1
        else:
            fail(f"instance {name} ({cell}) feeds no register and drives no named net")
    return rows, macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), flags=re.M)
    if len(components) != int(match.group(1)):
        fail(f"{path} lists {len(components)} components against {match.group(1)} declared")
    return {name.replace("\\", ""): cell for name, cell in components}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference")
    arguments = parser.parse_args()

    instances, outputs = read_netlist(arguments.netlist)
    rows, macros = classify(instances, outputs)

    physical = collections.Counter()
    if arguments.def_file:
        components = read_def(arguments.def_file)
        for name, cell in components.items():
            if name in instances:
                if instances[name][0] != cell:
                    fail(f"{name} is {cell} in the DEF and {instances[name][0]} in the netlist")
                continue
            for row, pattern, master in PHYSICAL:
                if re.match(pattern, name) and re.match(master, cell):
                    physical[row] += 1
                    break
            else:
                fail(f"DEF component {name} ({cell}) is neither in the netlist nor a known physical cell")
        missing = [name for name in instances if name not in components]
        if missing:
            fail(f"{len(missing)} netlist instances are not in the DEF, first {missing[0]}")

    print(f"netlist {arguments.netlist}")
    width = max(len(row) for row in ROWS + [MACROS] + [row for row, _, _ in PHYSICAL])
    logic = 0
    for row in ROWS:
        print(f"{row:<{width}}  {rows[row]:>7,}")
        if row in [name for name, _ in UNITS]:
            logic += rows[row]
    print(f"{'cells without buffers and ties':<{width}}  {logic + rows[CLOCK_GATES]:>7,}")
    print(f"{'standard cells':<{width}}  {sum(rows.values()):>7,}")
    print(f"{MACROS:<{width}}  {macros:>7,}")
    if arguments.def_file:
        for row, _, _ in PHYSICAL:
            print(f"{row + ' (DEF only)':<{width}}  {physical[row]:>7,}")

    if arguments.reference:
        reference, _ = read_netlist(arguments.reference)
        resized = 0
        for name, (cell, _) in instances.items():
            if name in reference and reference[name][0] != cell:
                # the scan swap alone is not a resize
                old = re.sub(r"^DFFHQNx1_", "SDFHx1_", reference[name][0])
                resized += old != cell
        removed = sum(1 for name in reference if name not in instances)
        print(f"against {arguments.reference}: {resized:,} resized, {removed:,} removed")


if __name__ == "__main__":
    main()
