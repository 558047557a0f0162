#!/usr/bin/env python3
"""Hold-buffer area as a share of the standard-cell area of one level."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_cell_list  # noqa: E402

# Hold repair names its buffers hold1, hold2 and so on; the clock tree builder names
# its buffers clkbuf_*. Both patterns apply to the last part of a hierarchical name.
HOLD_PATTERN = r"hold[0-9]+"
TREE_PATTERN = r"clkbuf_.*"

# Spare cells (spare_g012_buf and the like) serve no function until a change takes
# them into use, so they count neither as hold buffers nor in the standard-cell area
SPARE_PATTERN = r"spare_g[0-9]+_.*"

# Physical-only cells, which the standard-cell area leaves out
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "PRE", "POST", "TOPLEFT", "TOPRIGHT", "BOTTOMLEFT", "BOTTOMRIGHT"}


def read_lef_macros(paths):
    """{macro: (class words, area in um2)} from every LEF."""
    macros = {}
    for path in paths:
        name, words, size = None, [], None
        for line in Path(path).read_text(errors="replace").splitlines():
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                name, words, size = tokens[1], [], None
            elif name and tokens[0] == "CLASS" and not words:
                words = tokens[1:]
            elif name and tokens[0] == "SIZE" and len(tokens) >= 4:
                size = float(tokens[1]) * float(tokens[3])
            elif name and tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name:
                if size is None:
                    raise ValueError(f"{path}: macro {name} has no SIZE")
                macros[name] = (words, size)
                name = None
    return macros


def read_def_components(path):
    """(design name, [(instance, master)]) from the COMPONENTS section of a DEF."""
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    instances = []
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if len(tokens) >= 3 and tokens[0] == "-":
            instances.append((tokens[1], tokens[2]))
    if len(instances) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} instances, {len(instances)} read")
    return (design.group(1) if design else Path(path).stem), instances


def read_netlist_instances(path):
    modules = check_cell_list.read_netlist([path])
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    instances = [(name, cell) for cell, names in check_cell_list.flat_counts(modules).items() for name in names]
    return (tops[0] if len(tops) == 1 else Path(path).stem), instances


def leaf(name):
    return re.split(r"[/.]", name.replace("\\", ""))[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="final DEF of the level")
    layout.add_argument("--netlist", help="final netlist of the level, in place of the DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the areas")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent (default 2.0)")
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN, help="name of a hold buffer, last path part")
    parser.add_argument("--tree-pattern", default=TREE_PATTERN, help="name of a clock tree buffer, last path part")
    arguments = parser.parse_args()
    source = arguments.def_file or arguments.netlist

    try:
        macros = read_lef_macros(arguments.lef)
        if arguments.def_file:
            design, instances = read_def_components(arguments.def_file)
        else:
            design, instances = read_netlist_instances(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"hold buffers: cannot run: {error}")
        return 2

    unknown = sorted({master for _, master in instances if master not in macros})
    if unknown:
        print(f"hold buffers: cannot run: no LEF gives the size of {', '.join(unknown[:5])}")
        return 2

    hold = re.compile(arguments.hold_pattern)
    tree = re.compile(arguments.tree_pattern)
    spare = re.compile(SPARE_PATTERN)
    spare_count = 0
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_cells = collections.Counter()
    tree_count = 0
    for name, master in instances:
        words, area = macros[master]
        if not words or words[0] != "CORE" or PHYSICAL_CLASSES.intersection(words[1:]):
            continue
        if spare.fullmatch(leaf(name)):
            spare_count += 1
            continue
        cell_area += area
        cell_count += 1
        if hold.fullmatch(leaf(name)):
            hold_area += area
            hold_cells[master] += 1
        elif tree.fullmatch(leaf(name)):
            tree_count += 1

    if not cell_count:
        print(f"hold buffers: cannot run: no standard cell in {source}")
        return 2
    # Before the tree is built there is no hold repair, and a share of zero means nothing
    if not tree_count:
        print(f"hold buffers: cannot run: {source} has no clock tree buffer, so hold repair has not run on it")
        return 2

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < arguments.limit else "FAIL"
    kinds = ", ".join(f"{master} {count}" for master, count in sorted(hold_cells.items())) or "none"
    print(f"hold buffers: {source} ({design})")
    print(f"  standard cells   {cell_area:12.1f} um2 in {cell_count} cells (fill, decap, tap and {spare_count} spare cells left out)")
    print(f"  hold buffers     {hold_area:12.1f} um2 in {sum(hold_cells.values())} cells ({kinds})")
    print(f"  share            {share:12.2f} %   limit {arguments.limit:.2f} %")
    print(f"hold buffers: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
