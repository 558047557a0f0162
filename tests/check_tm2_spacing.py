#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (the kit's TM2.bR), on the GDS or DEF of the top."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Rule TM2.bR as the requirements state it
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# Neighbours closer than this are listed, so a passing report still shows the margin
NEAR_UM = 20.0


def kit_tech():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ValueError("PDK_ROOT is not set")
    tech = Path(root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
    if not tech.is_dir():
        raise ValueError(f"no KLayout technology in {tech}")
    return tech


def drawing_layer(tech):
    """(layer, datatype) of TopMetal2.drawing, from the kit's layer properties."""
    properties = ElementTree.parse(tech / "sg13g2.lyp").getroot()
    for entry in properties.iter("properties"):
        if (entry.findtext("name") or "").strip() == "TopMetal2.drawing":
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise ValueError(f"{tech / 'sg13g2.lyp'} has no TopMetal2.drawing")


def load(db, path, lefs, tech, layer):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        config = options.lefdef_config
        config.map_file = str(tech / "sg13g2.map")
        config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
        config.read_lef_with_def = False
        config.paths_relative_to_cwd = True
        options.lefdef_config = config
    else:
        layers = db.LayerMap()
        layers.map(db.LayerInfo(*layer), 0)
        options.set_layer_map(layers, False)
    layout.read(str(path), options)
    return layout


def micron(value, dbu):
    return value * dbu


def describe(pair, dbu):
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length())
    return (f"{micron(pair.distance(), dbu):.3f} um apart over {micron(run, dbu):.2f} um, "
            f"from ({micron(box.left, dbu):.2f}, {micron(box.bottom, dbu):.2f}) to ({micron(box.right, dbu):.2f}, {micron(box.top, dbu):.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS, OASIS or DEF of the top")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEFs, for a DEF")
    parser.add_argument("--top", help="top cell, where the file holds several")
    parser.add_argument("--list", type=int, default=10, help="violations to list")
    arguments = parser.parse_args()
    path = Path(arguments.layout)

    try:
        import klayout.db as db
        tech = kit_tech()
        layer = drawing_layer(tech)
        if not path.is_file():
            raise ValueError(f"no file {path}")
        if path.suffix.lower() == ".def" and not arguments.lef:
            raise ValueError("a DEF needs --lef with the technology and cell LEFs")
        layout = load(db, path, arguments.lef, tech, layer)
    except (ImportError, OSError, RuntimeError, ValueError) as error:
        print(f"TM2 spacing: cannot run: {error}")
        return 2

    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            print(f"TM2 spacing: cannot run: no cell {arguments.top} in {path}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"TM2 spacing: cannot run: {path} has {len(tops)} top cells, name one with --top")
            return 2
        top = tops[0]
    index = layout.find_layer(*layer)
    if index is None:
        print(f"TM2 spacing: FAIL: {path} has no TopMetal2 ({layer[0]}/{layer[1]}), and the top must carry the chip grid")
        return 1

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"TM2 spacing: FAIL: {path} has no TopMetal2 shape, and the top must carry the chip grid")
        return 1

    # Wide parts: what survives shrinking by half the width and growing back. A line of
    # exactly 5 um vanishes, since the rule asks for wider than 5 um.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # Facing edges closer than the space over a parallel run of more than 50 um, space
    # and notch alike, where one edge runs on a wide part for more than 50 um. We can't
    # check the layer against its wide part directly, because every wide edge is then
    # shielded by the same edge of the layer and no pair is found.
    run = int(round(RUN_UM / dbu))
    wide_edges = wide.edges()

    def beside_wide(pairs):
        return [pair for pair in pairs.each()
                if max((db.Edges([pair.first]) & wide_edges).length(), (db.Edges([pair.second]) & wide_edges).length()) > run]

    misses = beside_wide(metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None, run + 1, None))
    near = beside_wide(metal.space_check(int(round(NEAR_UM / dbu)), False, db.Metrics.Projection, None, run + 1, None))

    print(f"TM2 spacing: {path} ({top.name}), TopMetal2 {layer[0]}/{layer[1]}")
    print(f"  rule           {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um, where they run side by side for over {RUN_UM:g} um")
    print(f"  shapes         {metal.count()} merged, with {wide.count()} parts wider than {WIDE_UM:g} um")
    if near:
        print(f"  closest pair   {micron(min(pair.distance() for pair in near), dbu):.3f} um, of those that the rule covers")
    print(f"  violations     {len(misses)}")
    for number, pair in enumerate(sorted(misses, key=lambda item: item.distance())):
        if number == arguments.list:
            print(f"  ... {len(misses) - number} more")
            break
        print("  " + describe(pair, dbu))
    verdict = "FAIL" if misses else "PASS"
    print(f"TM2 spacing: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
