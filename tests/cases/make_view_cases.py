#!/usr/bin/env python3
"""Writes view_case.gds, view_case.lef and view_case_bad.lef, the small block of the view check's layout case."""

import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 stream layers: drawing, pin and label datatypes, and the outline
LAYERS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}
PIN, LABEL = 2, 25
OUTLINE = (189, 4)
SIZE = (20.0, 10.0)

# name, direction, use, layer, box in um
PINS = [
    ("clk", "INPUT", "SIGNAL", "Metal2", (4.80, 0.00, 5.00, 0.72)),
    ("d", "INPUT", "SIGNAL", "Metal2", (9.60, 0.00, 9.80, 0.72)),
    ("q", "OUTPUT", "SIGNAL", "Metal3", (19.28, 5.00, 20.00, 5.20)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (2.00, 0.50, 4.20, 9.50)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (12.00, 0.50, 14.20, 9.50)),
]

# The bad abstract: a wider outline, d moved by 0.2 um, q on the wrong layer and a pin that the layout lacks
BAD_SIZE = (20.5, 10.0)
BAD_PINS = [
    ("clk", "INPUT", "SIGNAL", "Metal2", (4.80, 0.00, 5.00, 0.72)),
    ("d", "INPUT", "SIGNAL", "Metal2", (9.80, 0.00, 10.00, 0.72)),
    ("q", "OUTPUT", "SIGNAL", "Metal4", (19.28, 5.00, 20.00, 5.20)),
    ("spare", "INPUT", "SIGNAL", "Metal2", (14.40, 0.00, 14.60, 0.72)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (2.00, 0.50, 4.20, 9.50)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (12.00, 0.50, 14.20, 9.50)),
]


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("view_case")
    cell.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, *SIZE))
    labelled = set()
    for name, _, _, layer, box in PINS:
        number = LAYERS[layer]
        cell.shapes(layout.layer(number, 0)).insert(db.DBox(*box))
        cell.shapes(layout.layer(number, PIN)).insert(db.DBox(*box))
        if name not in labelled:
            centre = db.DBox(*box).center()
            cell.shapes(layout.layer(number, LABEL)).insert(db.DText(name, centre.x, centre.y))
            labelled.add(name)
    layout.write(str(path))


def write_lef(path, size, pins):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO view_case", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]
    for name in dict.fromkeys(pin[0] for pin in pins):
        shapes = [pin for pin in pins if pin[0] == name]
        lines += [f"  PIN {name}", f"    DIRECTION {shapes[0][1]} ;", f"    USE {shapes[0][2]} ;", "    PORT"]
        for _, _, _, layer, box in shapes:
            lines += [f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:.3f}" for value in box) + " ;"]
        lines += ["    END", f"  END {name}"]
    lines += ["END view_case", "", "END LIBRARY"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    folder.mkdir(parents=True, exist_ok=True)
    write_gds(folder / "view_case.gds")
    write_lef(folder / "view_case.lef", SIZE, PINS)
    write_lef(folder / "view_case_bad.lef", BAD_SIZE, BAD_PINS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
