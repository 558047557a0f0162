#!/usr/bin/env python3
"""Read-back check of a level's hand-off views: abstract against layout, and timing view against the routed netlist."""

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_layer_map(path):
    """{layer name: (GDS layer, pin datatype, label datatype)} from the kit's stream map."""
    pins, labels = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words
        if purposes == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
        elif name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (int(layer), int(datatype))
        elif name == "DIEAREA":
            pins["DIEAREA"] = (int(layer), int(datatype))
    if "DIEAREA" not in pins or not labels:
        raise CannotRun(f"{path} has no outline layer or no pin labels")
    return {name: (pins[name][0], pins[name][1], labels[name][1]) for name in labels if name in pins}, pins["DIEAREA"]


def read_lef(path):
    """Macro name, (width, height) and {pin: [(layer, (x0, y0, x1, y1))]} of the first macro."""
    macro, size, pins = None, None, {}
    pin, layer = None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO" and macro is None:
            macro = words[1]
        elif keyword == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif keyword == "LAYER" and pin is not None:
            layer = words[1]
        elif keyword == "RECT" and pin is not None:
            if layer is None:
                raise CannotRun(f"{path}:{number}: RECT without a layer")
            pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin, layer = None, None
        elif keyword == "OBS":
            pin = None
    if macro is None or size is None or not pins:
        raise CannotRun(f"{path}: no macro with a size and pins")
    return macro, size, pins


def read_gds(path, cell_name, layers, outline_layer):
    """Outline box, pin boxes {layer name: [box]} and labels {layer name: [(text, x, y)]} of one cell, in um."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no klayout module in {sys.executable}: {error}")
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise CannotRun(f"{path} has no cell {cell_name}")
    scale = layout.dbu

    def boxes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return []
        return [tuple(value * scale for value in (shape.bbox().left, shape.bbox().bottom, shape.bbox().right,
                                                  shape.bbox().top))
                for shape in cell.shapes(index).each() if not shape.is_text()]

    outline = boxes(*outline_layer)
    if len(outline) != 1:
        raise CannotRun(f"{path}: {len(outline)} outline shapes on {outline_layer[0]}/{outline_layer[1]}, not one")
    pins, labels = {}, {}
    for name, (layer, pin_type, label_type) in layers.items():
        pins[name] = boxes(layer, pin_type)
        labels[name] = []
        for datatype in sorted({pin_type, label_type}):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels[name].append((text.string, text.x * scale, text.y * scale))
    return outline[0], pins, labels


def close(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def inside(x, y, box, tolerance):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def check_layout(arguments):
    layers, outline_layer = read_layer_map(arguments.map)
    macro, size, lef_pins = read_lef(arguments.lef)
    outline, gds_pins, gds_labels = read_gds(arguments.gds, arguments.cell or macro, layers, outline_layer)
    tolerance = arguments.tolerance
    faults = []

    # Outline
    if not close((0.0, 0.0, *size), outline, tolerance):
        faults.append(f"outline: LEF {size[0]:.3f} x {size[1]:.3f} um at the origin, GDS {outline}")

    # Every LEF pin shape is a pin shape of the GDS on its layer, and a label with the
    # pin's name lies on one of its shapes (on each shape for a signal pin)
    used = {name: set() for name in gds_pins}
    for pin, shapes in sorted(lef_pins.items()):
        if not shapes:
            faults.append(f"pin {pin}: no shape in the LEF")
            continue
        found, labelled = 0, 0
        for layer, box in shapes:
            if layer not in layers:
                faults.append(f"pin {pin}: layer {layer} has no pin layer in the stream map")
                continue
            matches = [index for index, gds_box in enumerate(gds_pins[layer]) if close(box, gds_box, tolerance)]
            if not matches:
                faults.append(f"pin {pin}: no GDS pin shape on {layer} at {box}")
                continue
            used[layer].update(matches)
            found += 1
            if any(text == pin and inside(x, y, box, tolerance) for text, x, y in gds_labels[layer]):
                labelled += 1
        signal = not re.fullmatch(arguments.supply, pin)
        if found and ((signal and labelled < found) or labelled == 0):
            faults.append(f"pin {pin}: {labelled} of {found} shapes carry its label in the GDS")

    # Nothing in the GDS that the LEF does not have
    for layer, boxes in sorted(gds_pins.items()):
        for index, box in enumerate(boxes):
            if index not in used[layer]:
                faults.append(f"GDS pin shape on {layer} at {tuple(round(value, 3) for value in box)} is in no LEF pin")
    for layer, texts in sorted(gds_labels.items()):
        for text, x, y in texts:
            if text not in lef_pins:
                faults.append(f"GDS label {text} on {layer} at ({x:.3f}, {y:.3f}) names no LEF pin")

    shapes = sum(len(shapes) for shapes in lef_pins.values())
    print(f"views {macro}: LEF {arguments.lef} against GDS {arguments.gds}")
    print(f"  outline {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins with {shapes} shapes, tolerance {tolerance} um")
    for fault in faults[:40]:
        print(f"  FAIL {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    print(f"views {macro} layout: " + (f"FAIL, {len(faults)} faults" if faults else "PASS"))
    return 1 if faults else 0


def read_table(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4:
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
        kind, port, clock, value = words
        try:
            figures[(kind, port, clock)] = float(value)
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot parse '{line}'")
    if not figures:
        raise CannotRun(f"{path} is empty")
    return figures


def check_timing(arguments):
    netlist = read_table(arguments.netlist)
    view = read_table(arguments.view)
    faults, worst = [], {}
    for key in sorted(set(netlist) | set(view)):
        kind, port, clock = key
        if key not in view:
            faults.append(f"{kind} {port} {clock}: {netlist[key]:.4f} ns in the netlist, none in the view")
            continue
        if key not in netlist:
            faults.append(f"{kind} {port} {clock}: {view[key]:.4f} ns in the view, none in the netlist")
            continue
        difference = view[key] - netlist[key]
        allowed = max(arguments.absolute, arguments.relative / 100 * abs(netlist[key]))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, clock, netlist[key], view[key])
        if abs(difference) > allowed:
            faults.append(f"{kind} {port} {clock}: view {view[key]:.4f} ns, netlist {netlist[key]:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")

    print(f"views {arguments.name}: timing view {arguments.view} against the netlist's {arguments.netlist}")
    print(f"  {len(netlist)} figures from the netlist, {len(view)} from the view, "
          f"allowed {arguments.relative} % or {arguments.absolute * 1000:.0f} ps")
    print(f"  {'figure':18} {'worst difference':>16}  port (clock): netlist, view")
    for kind, (difference, port, clock, first, second) in sorted(worst.items()):
        print(f"  {kind:18} {difference * 1000:+13.1f} ps  {port} ({clock}): {first:.4f}, {second:.4f} ns")
    for fault in faults[:40]:
        print(f"  FAIL {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    print(f"views {arguments.name} timing: " + (f"FAIL, {len(faults)} figures apart" if faults else "PASS"))
    return 1 if faults else 0


def write_wrapper(arguments):
    """A module with the netlist's ports around one instance of the view's cell, so both are timed by one SDC."""
    text = Path(arguments.netlist).read_text(errors="replace")
    module = re.search(r"^\s*module\s+" + re.escape(arguments.module) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"{arguments.netlist} has no module {arguments.module}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(1), re.M)
    if not declarations:
        raise CannotRun(f"{arguments.netlist}: module {arguments.module} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module {arguments.module}_view ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {arguments.module} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"views: wrapper {arguments.module}_view with {len(names)} ports in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="outline and pins of the LEF against the GDS")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--map", required=True, help="the kit's GDS stream map")
    layout.add_argument("--cell", help="GDS cell, by default the LEF's macro")
    layout.add_argument("--tolerance", type=float, default=0.005, help="um")
    layout.add_argument("--supply", default="VDD|VSS", help="pins whose label need only lie on one shape")
    timing = commands.add_parser("timing", help="port figures of the timing view against the netlist's")
    timing.add_argument("--name", required=True, help="level and corner, for the report")
    timing.add_argument("--netlist", required=True, help="table from the routed netlist")
    timing.add_argument("--view", required=True, help="table from the timing view")
    timing.add_argument("--relative", type=float, default=1.0, help="allowed difference, percent of the figure")
    timing.add_argument("--absolute", type=float, default=0.005, help="allowed difference, ns")
    wrapper = commands.add_parser("wrapper", help="wrapper that times the view's cell with the netlist's ports")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        run = {"layout": check_layout, "timing": check_timing, "wrapper": write_wrapper}[arguments.command]
        return run(arguments)
    except (CannotRun, OSError, ValueError) as error:
        print(f"views: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
