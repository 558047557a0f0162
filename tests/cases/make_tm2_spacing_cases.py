#!/usr/bin/env python3
"""Generates tm2_spacing_bad.gds and tm2_spacing_good.gds, the inputs of tests/check_tm2_spacing.py."""

import sys
from pathlib import Path

import klayout.db as db

# TopMetal2 drawing in the kit's layer table
TOPMETAL2 = (134, 0)


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(path.stem)
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top_edge in lines:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(path))
    print(f"wrote {path}")


def main():
    here = Path(__file__).resolve().parent

    # Two straps 10 um wide, 200 um long and 3 um apart
    write(here / "tm2_spacing_bad.gds", [
        (0.0, 0.0, 10.0, 200.0),
        (13.0, 0.0, 23.0, 200.0),
    ])

    # Legal neighbours: wide lines 5 um apart, wide lines 3 um apart over only 40 um,
    # lines of exactly 5 um 3 um apart, and 4 um straps 3 um apart
    write(here / "tm2_spacing_good.gds", [
        (0.0, 0.0, 10.0, 200.0),
        (15.0, 0.0, 25.0, 200.0),
        (100.0, 0.0, 110.0, 200.0),
        (113.0, 160.0, 123.0, 200.0),
        (200.0, 0.0, 205.0, 200.0),
        (208.0, 0.0, 213.0, 200.0),
        (300.0, 0.0, 304.0, 200.0),
        (307.0, 0.0, 311.0, 200.0),
    ])
    return 0


if __name__ == "__main__":
    sys.exit(main())
