#!/usr/bin/env python3
"""Cell count and area of one level at synthesis, placement, clock tree and routing."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

STAGES = ("synthesis", "placement", "clock tree", "routing")
STAGE_FILES = ("3_place.v", "4_cts.v", "6_final.v")

# Names that the tree builder and repair give the cells they add
ADDED_KINDS = (
    ("clock tree buffers", r"clkbuf_.*"),
    ("hold buffers", r"hold\d+"),
    ("setup repair buffers", r"rebuffer\d+|split\d+"),
    ("setup repair remapped logic", r"remap\d+"),
    ("design repair buffers", r"fanout\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+"),
    ("port buffers", r"input\d+|output\d+"),
    ("scan enable tree", r"scan_enable_buffer_.*"),
    ("antenna diodes", r"edge_diode_\d+|ANTENNA_.*"),
)

CLASSES = (
    "registers", "clock gates", "mux2", "other logic", "synthesis buffers and inverters",
    "clock tree buffers", "hold buffers", "setup repair buffers", "design repair buffers",
    "port buffers", "scan enable tree", "setup repair remapped logic", "tie cells", "antenna diodes",
)

ANONYMOUS = re.compile(r"_\d+_")
OWN = "(level itself)"
CLOCK_GATE = "sg13g2_slgcp_1"


# Library

def read_lef(paths):
    """{macro: (class words, area in um2, {pin: direction})}"""
    macros = {}
    for path in paths:
        name, words, area, pins, pin = None, [], None, {}, None
        for line in Path(path).read_text(errors="replace").splitlines():
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                name, words, area, pins, pin = tokens[1], [], None, {}, None
            elif name and tokens[0] == "CLASS" and not words:
                words = tokens[1:]
            elif name and tokens[0] == "SIZE":
                area = float(tokens[1]) * float(tokens[3])
            elif name and tokens[0] == "PIN":
                pin = tokens[1]
            elif name and pin and tokens[0] == "DIRECTION":
                pins[pin] = tokens[1]
            elif name and tokens[0] == "END" and tokens[1:] == [name]:
                macros[name] = (words, area, pins)
                name = None
    return macros


def function_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def is_physical(master):
    return function_of(master).startswith(("fill", "decap", "tap"))


def is_macro(master, library):
    return library[master][0][:1] == ["BLOCK"]


def is_register(master):
    return re.match(r"s?df|dl[hl]", function_of(master)) is not None


# Netlist

def read_netlist(path):
    """(ports {bit: direction}, instances {name: (master, {pin: net})}) of a flat netlist"""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports, instances = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if declared:
            direction, high, low, names = declared.groups()
            for port in names.replace(",", " ").split():
                if high is None:
                    ports[port] = direction
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found or found.group(1) in ("module", "wire", "assign"):
            continue
        master, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net.lstrip("\\")
            elif expression:
                pins[pin] = expression.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def connect(instances, library):
    """(net driver {net: instance}, net loads {net: [(instance, pin)]})"""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = library[master][2]
        for pin, net in pins.items():
            direction = directions.get(pin, "")
            if direction == "OUTPUT":
                drivers[net] = name
            elif direction == "INPUT":
                loads[net].append((name, pin))
    return drivers, loads


def unit_of(name):
    return name.split(".")[0] if "." in name else OWN


def added_kind(name):
    for kind, pattern in ADDED_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return None


def cell_class(master, kind):
    function = function_of(master)
    if is_register(master):
        return "registers"
    if function in ("slgcp", "lgcp"):
        return "clock gates"
    if function in ("tiehi", "tielo"):
        return "tie cells"
    if function == "antennanp":
        return "antenna diodes"
    if kind:
        return kind
    if function == "mux2":
        return "mux2"
    if function in ("buf", "inv"):
        return "synthesis buffers and inverters"
    return "other logic"


# Units

def attribute(instances, library, known):
    """Unit of every instance: known ones as given, the rest from their loads, else their drivers.

    An unknown cell takes the unit that most of its load pins belong to, working back
    from the registers and macros. Cells whose loads are all ports or hardened blocks
    take the unit that most of their drivers belong to. A hardened block votes only
    when it is known."""
    drivers, loads = connect(instances, library)
    units = dict(known)
    blocks = {name for name, (master, _) in instances.items() if is_macro(master, library) and name not in known}
    unknown = [name for name in instances if name not in units and name not in blocks]
    fanout = {name: [] for name in unknown}
    fanin = {name: [] for name in unknown}
    for name in unknown:
        master, pins = instances[name]
        for pin, net in pins.items():
            direction = library[master][2].get(pin, "")
            if direction == "OUTPUT":
                fanout[name].extend(load for load, _ in loads.get(net, ()))
            elif direction == "INPUT" and net in drivers:
                fanin[name].append(drivers[net])

    def settle(neighbours):
        # Each unknown cell after its unknown neighbours
        waiting = {name: len({other for other in neighbours[name] if other in neighbours}) for name in unknown}
        users = collections.defaultdict(list)
        for name in unknown:
            for other in {other for other in neighbours[name] if other in neighbours}:
                users[other].append(name)
        ready = [name for name in unknown if waiting[name] == 0]
        while ready:
            name = ready.pop()
            if not units.get(name):
                counted = collections.Counter(units[cell] for cell in neighbours[name] if units.get(cell))
                units[name] = counted.most_common(1)[0][0] if counted else None
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)

    settle(fanout)
    settle(fanin)
    for name in unknown:
        units[name] = units.get(name) or "(ports only)"
    for name in blocks:
        units[name] = name
    return units


# Stages

def read_stage(path, library, synthesis=None):
    """One stage as {name: (master, unit, kind, class)} and its netlist."""
    ports, instances = read_netlist(path)
    missing = sorted({master for master, _ in instances.values() if master not in library})
    if missing:
        raise ValueError(f"{path}: no LEF gives {', '.join(missing[:5])}")
    known, kinds = {}, {}
    for name, (master, _) in instances.items():
        if is_physical(master):
            known[name], kinds[name] = "(physical)", "physical"
        elif synthesis is None:
            if is_macro(master, library) and master.startswith("RM_"):
                known[name] = unit_of(name)
            elif not ANONYMOUS.fullmatch(name) and not is_macro(master, library):
                known[name] = unit_of(name)
        elif name in synthesis:
            # Slices vote from here on, so a buffer on a slice pin shows under that slice
            known[name] = synthesis[name][1]
        elif added_kind(name):
            kinds[name] = added_kind(name)
        elif re.sub(r"_\d+$", "", name) in synthesis:
            known[name] = synthesis[re.sub(r"_\d+$", "", name)][1]
        else:
            kinds[name] = "other added cells"
    units = attribute(instances, library, known)
    cells = {}
    for name, (master, _) in instances.items():
        kind = kinds.get(name)
        if is_physical(master):
            group = "physical"
        elif is_macro(master, library):
            group = "macro"
        else:
            group = cell_class(master, kind if kind in dict(ADDED_KINDS) else None)
        cells[name] = (master, units[name], kind, group)
    return cells, (ports, instances)


def standard(cells):
    return {name: cell for name, cell in cells.items() if cell[3] not in ("physical", "macro")}


# Tables

def table(title, headers, rows, note=""):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = ["", title, ""]
    for index, row in enumerate([headers] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += [""] + ["  " + line for line in note.splitlines()]
    print("\n".join(lines))


def number(value):
    return f"{value:,.0f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def stage_sums(stages, library, key):
    """[{row: (count, area)}] per stage, and the standard-cell area of each stage"""
    sums, totals = [], []
    for cells in stages:
        counted = collections.defaultdict(lambda: [0, 0.0])
        for name, cell in standard(cells).items():
            entry = counted[key(cell)]
            entry[0] += 1
            entry[1] += library[cell[0]][1]
        sums.append(counted)
        totals.append(sum(entry[1] for entry in counted.values()))
    return sums, totals


def per_stage_rows(order, sums, totals):
    rows = []
    for row in order:
        line = [row]
        for counted, total in zip(sums, totals):
            count, area = counted.get(row, (0, 0.0))
            line += [number(count), number(area), share(area, total)]
        rows.append(line)
    line = ["standard cells"]
    for counted, total in zip(sums, totals):
        line += [number(sum(entry[0] for entry in counted.values())), number(total), "100.0"]
    rows.append(line)
    return rows


def stage_headers(first):
    headers = [first]
    for stage in STAGES:
        short = stage.replace("synthesis", "synth").replace("placement", "place").replace("clock tree", "tree").replace("routing", "route")
        headers += [f"{short} n", f"{short} um2", "%"]
    return headers


def other_rows(stages, library):
    rows = []
    for group, label in (("physical", "fill, decap and tap (left out)"), ("macro", "macros")):
        line = [label]
        for cells in stages:
            chosen = [cell for cell in cells.values() if cell[3] == group]
            line += [number(len(chosen)), number(sum(library[cell[0]][1] for cell in chosen)), ""]
        rows.append(line)
    return rows


def class_table(stages, library):
    sums, totals = stage_sums(stages, library, lambda cell: cell[3])
    order = [row for row in CLASSES if any(row in counted for counted in sums)]
    order += sorted({row for counted in sums for row in counted} - set(order))
    rows = per_stage_rows(order, sums, totals) + other_rows(stages, library)
    table("1. Cells by class (% of standard-cell area)", stage_headers("class"), rows)


def unit_table(stages, library):
    def key(cell):
        unit, kind = cell[1], cell[2]
        return kind if kind and kind != "physical" else unit

    sums, totals = stage_sums(stages, library, key)
    kinds = [kind for kind, _ in ADDED_KINDS] + ["other added cells"]
    units = sorted({row for counted in sums for row in counted} - set(kinds), key=lambda unit: (unit.startswith("("), unit))
    order = units + [kind for kind in kinds if any(kind in counted for counted in sums)]
    rows = per_stage_rows(order, sums, totals) + other_rows(stages, library)
    note = ("Registers, clock gates and SRAMs take the unit from their names. A synthesis cell without a\n"
            "unit in its name takes the unit that most of its load pins belong to, working back from the\n"
            "registers, else that of most of its drivers. Tie cells take the unit of the cell they are\n"
            "named after. Cells that repair and the tree added are shown by kind.")
    table("2. Cells by unit (% of standard-cell area)", stage_headers("unit"), rows, note)

    # Added cells at routing, each given the unit that most of its loads belong to
    routed = stages[-1]
    columns = ["clock tree buffers", "hold buffers", "setup repair buffers", "setup repair remapped logic",
               "design repair buffers", "port buffers", "scan enable tree", "antenna diodes", "other added cells"]
    added = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, unit, kind, group) in standard(routed).items():
        if kind and kind != "physical":
            added[unit][kind] += library[master][1]
    total = totals[-1]
    rows = []
    for unit in sorted(added, key=lambda unit: -sum(added[unit].values())):
        own = sums[-1].get(unit, (0, 0.0))[1]
        extra = sum(added[unit].values())
        rows.append([unit] + [number(added[unit].get(column, 0.0)) for column in columns]
                    + [number(extra), number(own + extra), share(own + extra, total)])
    headers = ["unit (added cells by loads)", "tree", "hold", "setup", "remap", "design", "ports",
               "scan en", "diodes", "other", "added um2", "unit um2", "%"]
    note = ("Each added cell goes to the unit that most of its load pins belong to, through other added\n"
            "cells, else to the unit of most of its drivers. A slice row holds cells whose loads are mostly\n"
            "that slice's pins. unit um2 is the unit's own cells at routing plus its added cells.")
    table("2b. Cells that repair added at routing, by the unit they serve (um2)", headers, rows, note)


def register_tables(level, build, synthesis, netlist, library):
    instances = netlist[1]
    drivers, loads = connect(instances, library)
    path = build / level / "synth_registers.tsv"
    groups = collections.defaultdict(lambda: {"registers": 0, "area": 0.0, "enable": 0, "hold": 0, "masters": set()})
    units = collections.defaultdict(lambda: {"registers": 0, "area": 0.0, "enable": 0, "hold": 0, "mux": 0.0})
    enables = collections.defaultdict(lambda: collections.Counter())
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        source, fate, name = line.split("\t")[:3]
        if fate != "kept":
            continue
        master, pins = instances[name]
        area = library[master][1]
        group = groups[re.sub(r"(\[\d+\])+$", "", source)]
        unit = units[unit_of(name)]
        group["registers"] += 1
        group["area"] += area
        group["masters"].add(master.replace("sg13g2_", ""))
        unit["registers"] += 1
        unit["area"] += area
        if re.search(r"\$_[A-Z]*DFF[A-Z]*E_", name):
            group["enable"] += 1
            unit["enable"] += 1

        # Hold through a mux2 that only this register loads
        data = pins.get("D")
        mux = drivers.get(data)
        if not mux or function_of(instances[mux][0]) != "mux2" or len(loads[data]) != 1:
            continue
        arms = instances[mux][1]
        if pins.get("Q") not in (arms.get("A0"), arms.get("A1")):
            continue
        group["hold"] += 1
        unit["hold"] += 1
        unit["mux"] += library[instances[mux][0]][1]
        enables[unit_of(name)][re.sub(r"\[\d+\]$", "", source)] += 1

    whole = sum(library[cell[0]][1] for cell in standard(synthesis).values())
    rows = []
    for base, group in sorted(groups.items(), key=lambda item: (-item[1]["area"], item[0]))[:30]:
        rows.append([base, group["registers"], number(group["area"]), share(group["area"], whole), group["enable"],
                     group["hold"], " ".join(sorted(group["masters"]))])
    table("3. Largest register groups at synthesis (% of standard-cell area)",
          ["register group", "registers", "um2", "%", "enable", "mux2 hold", "cells"], rows)

    gate = library[CLOCK_GATE][1]
    rows = []
    totals = [0, 0.0, 0, 0, 0.0, 0, 0, 0, 0.0]
    for unit in sorted(units, key=lambda unit: (unit.startswith("("), unit)):
        figures = units[unit]
        banks = [count for count in enables[unit].values() if count >= 8]
        mux = figures["mux"] / figures["hold"] if figures["hold"] else 0.0
        saving = sum(banks) * mux - len(banks) * gate
        line = [figures["registers"], figures["area"], figures["enable"], figures["hold"], figures["mux"],
                len(enables[unit]), len(banks), sum(banks), saving]
        totals = [total + value for total, value in zip(totals, line)]
        rows.append([unit] + [number(value) for value in line[:2]] + [share(line[1], whole)]
                    + [number(value) for value in line[2:]])
    rows.append(["all"] + [number(value) for value in totals[:2]] + [share(totals[1], whole)]
                + [number(value) for value in totals[2:]])
    note = ("enable: synthesis named the register as one with an enable.\n"
            "mux2 hold: D comes from a mux2 that only this register loads and whose other arm is its own Q.\n"
            "words: RTL words (the name without its last bit index) with such registers. of 8+: words with\n"
            "8 or more of them, and their registers. saving: the mux2 area of those registers less one\n"
            "sg13g2_slgcp_1 for each such word, at synthesis sizes, before scan flops, tree and repair.")
    table("3b. Registers per unit at synthesis: enable in the name, and hold through their own mux2",
          ["unit", "registers", "um2", "%", "enable", "mux2 hold", "mux2 um2", "words", "of 8+", "registers",
           "saving um2"], rows, note)


def tie_loads(netlist, cells, library):
    """{(tie cell, load kind, pin, unit of the load): [tie cells, pins driven]}"""
    ports, instances = netlist
    loads = connect(instances, library)[1]
    groups = collections.defaultdict(lambda: [0, 0])
    for name, (master, pins) in instances.items():
        function = function_of(master)
        if function not in ("tiehi", "tielo"):
            continue
        served = collections.Counter()
        for net in pins.values():
            if ports.get(net) == "output":
                served[(function, "port", net, "")] += 1
            for load, pin in loads.get(net, []):
                load_master = instances[load][0]
                if is_macro(load_master, library):
                    kind = "SRAM" if load_master.startswith("RM_") else "slice"
                else:
                    kind = {"registers": "register", "clock gates": "clock gate"}.get(cell_class(load_master, None), "logic")
                served[(function, kind, re.sub(r"\[\d+\]$", "", pin), cells[load][1])] += 1
        for key, count in served.items():
            groups[key][0] += 1
            groups[key][1] += count
    return groups


def tie_table(stages, netlists, library):
    first = tie_loads(netlists[0], stages[0], library)
    last = tie_loads(netlists[-1], stages[-1], library)
    rows = []
    for key in sorted(first.keys() | last.keys(), key=lambda key: (key[0], key[1], -last.get(key, [0, 0])[1], key[2], key[3])):
        rows.append(list(key) + first.get(key, [0, 0]) + last.get(key, [0, 0]))
    counts = []
    for stage, cells in zip(STAGES, stages):
        ties = [cell for cell in standard(cells).values() if cell[3] == "tie cells"]
        counts.append(f"{stage} {len(ties)} ({number(sum(library[cell[0]][1] for cell in ties))} um2)")
    note = ("cells: tie cells that drive at least one such pin, pins: the pins they drive.\n"
            "tie cells: " + ", ".join(counts))
    table("4. Tie cells and the pins they drive",
          ["cell", "drives", "pin", "unit", "synth cells", "pins", "route cells", "pins"], rows, note)


def growth(before, after, library):
    """{cause: [count change, area change]} from one stage to the next, matched by instance name"""
    causes = collections.defaultdict(lambda: [0, 0.0])

    def cause_of(cell):
        master, unit, kind, group = cell
        if group in ("tie cells", "antenna diodes"):
            return group
        if kind:
            return kind
        return f"{group} removed" if group.startswith("synthesis") else f"synthesis {group} removed"

    first, second = standard(before), standard(after)
    for name in first.keys() | second.keys():
        if name not in second:
            entry = causes[cause_of(first[name])]
            entry[0] -= 1
            entry[1] -= library[first[name][0]][1]
        elif name not in first:
            entry = causes[cause_of(second[name])]
            entry[0] += 1
            entry[1] += library[second[name][0]][1]
        elif first[name][0] != second[name][0]:
            old, new = first[name][0], second[name][0]
            if second[name][2] or second[name][3] in ("tie cells", "antenna diodes"):
                causes[cause_of(second[name])][1] += library[new][1] - library[old][1]
                continue
            scan = "sg13g2_s" + old.replace("sg13g2_", "")
            if function_of(new) == "s" + function_of(old) and scan in library:
                causes["scan flops"][0] += 1
                causes["scan flops"][1] += library[scan][1] - library[old][1]
                old = scan
            if old == new:
                continue
            if function_of(old) != function_of(new):
                label = "other function change"
            elif library[new][1] > library[old][1]:
                label = "larger drive, registers" if is_register(new) else "larger drive, logic and buffers"
            else:
                label = "smaller drive"
            causes[label][0] += 1
            causes[label][1] += library[new][1] - library[old][1]
    return causes


def growth_table(stages, library):
    steps = [growth(stages[index], stages[index + 1], library) for index in range(len(stages) - 1)]
    whole = growth(stages[0], stages[-1], library)
    order = sorted(whole, key=lambda cause: -whole[cause][1])
    routed = sum(library[cell[0]][1] for cell in standard(stages[-1]).values())
    rows = []
    for cause in order + ["all"]:
        line = [cause]
        for step in steps + [whole]:
            chosen = step.values() if cause == "all" else [step.get(cause, (0, 0.0))]
            count, area = sum(entry[0] for entry in chosen), sum(entry[1] for entry in chosen)
            line += [f"{count:+,d}", f"{area:+,.0f}"]
        rows.append(line + [share(area, routed)])
    headers = ["cause", "place n", "um2", "tree n", "um2", "route n", "um2", "total n", "um2", "% routed"]
    note = ("Cells are matched by instance name. n counts cells added less cells removed, and for the scan\n"
            "and drive rows the cells that changed. A cell that repair added and later resized counts\n"
            "under the kind of repair that added it.")
    table("5. Growth of the standard cells by cause, from each stage to the next", headers, rows, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("lre_slice", "lre_top"))
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
    arguments = parser.parse_args()

    build = Path(arguments.build)
    platform = Path(arguments.platform)
    results = build / arguments.level / "pnr/results/ihp-sg13g2" / arguments.level / "base"
    lefs = [platform / "lef/sg13g2_stdcell.lef"] + sorted(platform.glob("lef/RM_IHPSG13_*.lef"))
    lefs += [build / "lre_slice/views/lre_slice.lef"] if arguments.level == "lre_top" else []
    paths = [build / arguments.level / "synth.v"] + [results / name for name in STAGE_FILES]
    missing = [str(path) for path in lefs + paths if not path.exists()]
    if missing:
        print(f"area breakdown: cannot run: missing {', '.join(missing)}")
        return 2

    library = read_lef(lefs)
    try:
        synthesis, first = read_stage(paths[0], library)
        stages, netlists = [synthesis], [first]
        for path in paths[1:]:
            cells, netlist = read_stage(path, library, synthesis)
            stages.append(cells)
            netlists.append(netlist)
    except ValueError as error:
        print(f"area breakdown: cannot run: {error}")
        return 2

    print(f"Area breakdown of {arguments.level}")
    for stage, path in zip(STAGES, paths):
        print(f"  {stage:<10}  {path}")
    print("  areas from the cell and macro LEFs; standard cells leave out fill, decap and tap cells and macros")
    class_table(stages, library)
    unit_table(stages, library)
    register_tables(arguments.level, build, synthesis, netlists[0], library)
    tie_table(stages, netlists, library)
    growth_table(stages, library)
    return 0


if __name__ == "__main__":
    sys.exit(main())
