"""Holds a placed or final level to the floorplan and scan targets: run by openroad -python on the level's DEF."""

import argparse
import collections
import math
import re
import sys

import odb
from openroad import Design, Tech

TARGETS = {
    "lre_slice": {
        "utilization": (63.0, 69.0),
        "chains": 8,
        "max_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "grid_layers": {"Metal1", "Metal5", "TopMetal1"},
    },
    "lre_top": {
        "utilization": None,
        "chains": 4,
        "max_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "grid_layers": {"Metal1", "TopMetal1", "TopMetal2"},
        "slice_channel": 30.0,
    },
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PAIRS = [("way", 0, "way", 1), ("window", 0, "window", 1), ("way", 2, "way", 3)]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition("=")
            settings[name] = value.strip()
    return settings


def pin_side(block, inst):
    """Edge of the instance's box that its signal pins lie on."""
    llx, lly, urx, ury = box(block, inst.getBBox())
    centres = [box(block, iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    x = sum((c[0] + c[2]) / 2 for c in centres) / len(centres)
    y = sum((c[1] + c[3]) / 2 for c in centres) / len(centres)
    distances = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
    return min(distances, key=distances.get)


def port_edge(block, bterm):
    die = box(block, block.getDieArea())
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            llx, lly, urx, ury = box(block, shape)
            x, y = (llx + urx) / 2, (lly + ury) / 2
            edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(edges, key=edges.get)
            return side, x, y, shape.getTechLayer().getName()
    return None, 0.0, 0.0, None


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_flop(inst):
    return re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None


# Spare cells are named spare_GROUP_KIND, such as spare_g012_nand2
SPARE = re.compile(r"spare_(g\d+)_")


def is_free_spare(inst):
    """A spare cell whose outputs have no net: one that no change has taken into use."""
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return SPARE.match(inst.getName()) is not None and all(iterm.getNet() is None for iterm in outputs)


def read_pending(path):
    keys = set()
    if path:
        with open(path) as rows:
            for row in rows:
                if row.strip():
                    keys.add(row.split()[0])
    return keys


def check_utilization(block, target, check, open_key=None):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = cell_area = fill_area = spare_area = 0.0
    spares = 0
    for inst in block.getInsts():
        llx, lly, urx, ury = box(block, inst.getBBox())
        if is_macro(inst):
            width = max(0.0, min(urx, core[2]) - max(llx, core[0]))
            height = max(0.0, min(ury, core[3]) - max(lly, core[1]))
            macro_area += width * height
        elif inst.getMaster().getType() == "CORE_SPACER":
            fill_area += (urx - llx) * (ury - lly)
        else:
            cell_area += (urx - llx) * (ury - lly)
            if SPARE.match(inst.getName()):
                spare_area += (urx - llx) * (ury - lly)
                spares += 1
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilization {utilization:.1f} % ({cell_area:.0f} um2 of cells, {core_area - macro_area:.0f} um2 free, "
          f"{fill_area:.0f} um2 of fill left out)")
    print(f"utilization without spare cells {100.0 * (cell_area - spare_area) / (core_area - macro_area):.1f} % "
          f"({spares} spare cells, {spare_area:.0f} um2)")
    if not target:
        return
    inside = target[0] <= utilization <= target[1]
    # A listed miss is reported as open, and its row must go once the figure is back inside
    if open_key:
        if inside:
            check.expect(False, f"the pending row {open_key} has nothing under it and must be removed")
        else:
            print(f"OPEN utilization {utilization:.1f} % is outside {target[0]} to {target[1]} % (pending row {open_key})")
        return
    check.expect(inside, f"utilization {utilization:.1f} % is outside {target[0]} to {target[1]} %")


def check_keepouts(block, halo_x, halo_y, check):
    macros = [box(block, inst.getBBox()) for inst in block.getInsts() if is_macro(inst)]
    inside = []
    for inst in block.getInsts():
        if is_macro(inst):
            continue
        llx, lly, urx, ury = box(block, inst.getBBox())
        for m in macros:
            if llx < m[2] + halo_x - 1e-3 and urx > m[0] - halo_x + 1e-3 and \
                    lly < m[3] + halo_y - 1e-3 and ury > m[1] - halo_y + 1e-3:
                inside.append(inst.getName())
                break
    check.expect(not inside, f"{len(inside)} cells within the keep-out of a macro, such as {inside[:3]}")
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    check.expect(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")


def check_macros(block, level, check):
    """Macros placed for good, inside their area, on the rows' grid and clear of each other."""
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    area, area_name = (core, "core") if level == "lre_slice" else (die, "die")
    row = block.getRows()[0] if block.getRows() else None
    site = row.getSite() if row else None
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    for inst in macros:
        name = inst.getName()
        llx, lly, urx, ury = box(block, inst.getBBox())
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                     f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        check.expect(llx >= area[0] - 1e-3 and lly >= area[1] - 1e-3 and urx <= area[2] + 1e-3 and ury <= area[3] + 1e-3,
                     f"macro {name} at ({llx:.2f}, {lly:.2f}) to ({urx:.2f}, {ury:.2f}) lies outside the {area_name}")
        if level == "lre_slice" and site is not None:
            columns = (llx - core[0]) / microns(block, site.getWidth())
            rows = (lly - core[1]) / microns(block, site.getHeight())
            check.expect(abs(columns - round(columns)) < 1e-3 and abs(rows - round(rows)) < 1e-3,
                         f"macro {name} at ({llx:.3f}, {lly:.3f}) is off the site grid")
    for i, first in enumerate(macros):
        a = box(block, first.getBBox())
        for second in macros[i + 1:]:
            b = box(block, second.getBBox())
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3:
                check.failures.append(f"macros overlap: {first.getName()} and {second.getName()}")


def check_supplies(block, check):
    """Every supply pin of every instance is on a supply net."""
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check.expect(not loose, f"{len(loose)} supply pins are on no supply net, such as {loose[:3]}")


def slice_roles(block, settings):
    roles = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "RM_IHPSG13_1P_512x64_c2_bm_bist":
            roles[("queue", 0)] = inst
        elif master == "RM_IHPSG13_1P_256x64_c2_bm_bist":
            for word, role in ((settings["LRE_WINDOW_NAME"], "window"), (settings["LRE_WAY_NAME"], "way")):
                found = re.search(word + r"\D*(\d+)", inst.getName())
                if found:
                    roles[(role, int(found.group(1)))] = inst
                    break
    return roles


def check_slice(block, settings, check):
    die = box(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    roles = slice_roles(block, settings)
    check.expect(("queue", 0) in roles and ("way", 0) in roles and ("window", 0) in roles,
                 f"SRAM roles found: {sorted(roles)}")

    # Strips: turned upright, below the band, pairs facing over their channel, queue facing east
    channel = float(settings["LRE_PAIR_CHANNEL"])
    for (role, index), inst in sorted(roles.items()):
        llx, lly, urx, ury = box(block, inst.getBBox())
        check.expect(ury - lly > urx - llx, f"{role} {index} is not turned upright ({inst.getOrient()})")
        check.expect(die[3] - ury <= float(settings["LRE_BAND"]) + 1e-3,
                     f"{role} {index}: band under the north edge is {die[3] - ury:.2f} um")
    for west_role, west_index, east_role, east_index in PAIRS:
        west, east = roles.get((west_role, west_index)), roles.get((east_role, east_index))
        if west is None or east is None:
            continue
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        check.expect(pin_side(block, west) == "east" and pin_side(block, east) == "west",
                     f"{west_role} {west_index} and {east_role} {east_index} do not face each other")
        check.expect(abs(gap - channel) <= 5.0, f"channel of {west_role} {west_index} and {east_index} is {gap:.2f} um")
    queue = roles.get(("queue", 0))
    if queue is not None:
        check.expect(pin_side(block, queue) == "east", "the queue SRAM does not face east")
        east_region = microns(block, queue.getBBox().xMax())
        check.expect(all(microns(block, inst.getBBox().xMin()) < east_region for inst in roles.values()),
                     "an SRAM stands east of the queue")
    else:
        east_region = middle

    # Pins: A and B over their halves of the outer edge, the rest on the inner edge
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, x, _, _ = port_edge(block, bterm)
        if name.startswith("a_"):
            check.expect(side == "north" and x < middle, f"port {name} is on the {side} edge at x {x:.1f}")
        elif name.startswith("b_"):
            check.expect(side == "north" and x > middle, f"port {name} is on the {side} edge at x {x:.1f}")
        else:
            check.expect(side == "south", f"port {name} is on the {side} edge")
            if re.match(r"(il_|seq_|cfg_|evt_)", name):
                check.expect(x >= east_region, f"port {name} at x {x:.1f} is not under the east region")


def check_top(block, target, margin, check):
    die = box(block, block.getDieArea())
    slices = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "lre_slice":
            found = re.search(r"(\d+)$", inst.getName())
            slices[int(found.group(1))] = inst
    check.expect(sorted(slices) == [0, 1, 2, 3], f"slices found: {sorted(slices)}")
    if sorted(slices) != [0, 1, 2, 3]:
        return

    # Slices: 0 and 1 upright on the north edge, 2 and 3 mirrored on the south edge,
    # each outer edge the ring margin in from the die edge
    boxes = {pair: box(block, inst.getBBox()) for pair, inst in slices.items()}
    for pair, inst in slices.items():
        llx, lly, urx, ury = boxes[pair]
        north = pair < 2
        orient = str(inst.getOrient())
        check.expect(orient == ("R0" if north else "MX"), f"slice {pair} is {orient}")
        check.expect(abs(((die[3] - ury) if north else (lly - die[1])) - margin) < 1e-3,
                     f"slice {pair}: outer edge is not {margin:g} um from the die edge")
        check.expect(abs((llx - die[0]) if pair % 2 == 0 else (die[2] - urx)) < 1e-3,
                     f"slice {pair}: side edge is not on the die edge")
    spine = (boxes[2][3], boxes[0][1])
    for west, east in ((0, 1), (2, 3)):
        llx, urx = boxes[west][2], boxes[east][0]
        check.expect(0 <= urx - llx <= target["slice_channel"], f"channel of slices {west} and {east} is {urx - llx:.2f} um")
        lly, ury = boxes[west][1], boxes[west][3]
        crowded = [i.getName() for i in block.getInsts() if not is_macro(i) and
                   box(block, i.getBBox())[2] > llx and box(block, i.getBBox())[0] < urx and
                   box(block, i.getBBox())[3] > lly and box(block, i.getBBox())[1] < ury]
        check.expect(not crowded, f"{len(crowded)} cells in the channel of slices {west} and {east}")

    # Pins: each pair's ring ports over its slice, the rest on the west edge of the spine
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, x, y, _ = port_edge(block, bterm)
        pair = re.match(r"p(\d)_", name)
        if pair:
            index = int(pair.group(1))
            llx, _, urx, _ = boxes[index]
            check.expect(side == ("north" if index < 2 else "south") and llx <= x <= urx,
                         f"port {name} is on the {side} edge at x {x:.1f}")
        else:
            check.expect(side == "west" and spine[0] <= y <= spine[1], f"port {name} is on the {side} edge at y {y:.1f}")


def check_spares(block, settings, check):
    """Every standard cell lies within the spare radius of a spare group's centre."""
    radius = settings.get("LRE_SPARE_RADIUS")
    if not check.expect(radius, "no spare radius (LRE_SPARE_RADIUS) in the settings"):
        return
    radius = float(radius)
    groups = collections.defaultdict(list)
    cells = []
    free = 0
    for inst in block.getInsts():
        if is_macro(inst) or inst.getMaster().getType() == "CORE_SPACER":
            continue
        found = SPARE.match(inst.getName())
        llx, lly, urx, ury = box(block, inst.getBBox())
        if found:
            groups[found.group(1)].append((llx, lly, urx, ury))
            free += is_free_spare(inst)
        else:
            cells.append((inst.getName(), (llx + urx) / 2, (lly + ury) / 2))
    centres = []
    for boxes in groups.values():
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    far = []
    farthest = 0.0
    for name, x, y in cells:
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        farthest = max(farthest, distance)
        if distance > radius:
            far.append(name)
    print(f"spare cells: {len(groups)} groups, {sum(len(b) for b in groups.values())} cells of which {free} free, "
          f"farthest standard cell {farthest:.1f} um from a group (limit {radius:g} um)")
    check.expect(not far, f"{len(far)} standard cells lie farther than {radius:g} um from every spare group, such as {far[:3]}")


def driven_through_buffers(net, depth=48):
    """Loads reached from net through buffers and inverters, with the number of inversions."""
    reached = []
    frontier = [(net, 0)]
    for _ in range(depth):
        following = []
        for current, inversions in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if re.match(r"sg13g2_(buf|inv)_", master):
                    output = [o for o in iterm.getInst().getITerms() if o.isOutputSignal()][0]
                    if output.getNet() is not None:
                        following.append((output.getNet(), inversions + master.startswith("sg13g2_inv")))
                else:
                    reached.append((iterm, inversions))
            for bterm in current.getBTerms():
                reached.append((bterm, inversions))
        frontier = following
    return reached


def read_chains(path):
    chains = []
    with open(path) as handle:
        text = handle.read()
    for block in re.findall(r"^- (\S+)\n(.*?);", text, re.S | re.M):
        start = re.search(r"START PIN (\S+)", block[1]).group(1)
        stop = re.search(r"STOP PIN (\S+)", block[1]).group(1)
        cells = re.findall(r"^\s+(\S+) \( IN SCD \) \( OUT Q \)", block[1], re.M)
        chains.append((block[0], start, stop, cells))
    return chains


def check_scan(block, chains, target, sync_pattern, check):
    check.expect(len(chains) == target["chains"], f"{len(chains)} scan chains, {target['chains']} expected")
    # A free spare flop stays off the chains until a change takes it into use
    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst) and not is_free_spare(inst)}
    spares = sum(1 for inst in block.getInsts() if is_flop(inst) and is_free_spare(inst))
    print(f"scan: {spares} free spare flops on no chain")
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    seen = collections.Counter()
    for name, start, stop, cells in chains:
        seen.update(cells)
        previous = block.findBTerm(start).getNet() if block.findBTerm(start) else None
        broken = previous is None
        for cell in cells:
            inst = block.findInst(cell)
            if inst is None or previous is None:
                broken = True
                break
            loads = [term for term, _ in driven_through_buffers(previous) if hasattr(term, "getInst")]
            if not any(t.getInst().getName() == cell and t.getMTerm().getName() == "SCD" for t in loads):
                broken = True
                break
            previous = inst.findITerm("Q").getNet()
        if not broken and previous is not None:
            ports = [term.getName() for term, _ in driven_through_buffers(previous) if not hasattr(term, "getInst")]
            broken = stop not in ports
        check.expect(not broken, f"{name} is not connected from {start} through its cells to {stop}")
        if cells:
            check.expect(not re.search(sync_pattern, cells[-1]), f"{name} ends on the synchronizer stage {cells[-1]}")
    missing = [name for name in flops if seen[name] == 0]
    twice = [name for name, count in seen.items() if count > 1]
    check.expect(not missing, f"{len(missing)} flops are in no chain, such as {missing[:3]}")
    check.expect(not twice, f"{len(twice)} flops are in several chains, such as {twice[:3]}")

    # Scan enable reaches every SCE pin through a buffer tree
    enable = block.findBTerm("scan_en")
    if check.expect(enable is not None and enable.getNet() is not None, "scan_en is not connected"):
        net = enable.getNet()
        fanout = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        reached = {t.getInst().getName() for t, _ in driven_through_buffers(net, depth=48)
                   if hasattr(t, "getInst") and t.getMTerm().getName() == "SCE"}
        check.expect(fanout <= 16, f"scan_en drives {fanout} pins directly, with no buffer tree")
        unreached = [name for name in flops if name not in reached]
        check.expect(not unreached, f"{len(unreached)} scan flops are not enabled from scan_en through 48 levels of buffers, such as {unreached[:3]}")


def routed_layers(wire):
    """Layers of a net's wire: its segments, patches and both ends of each via."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                      odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
        opcode = decoder.next()
    return layers


def check_layers(block, settings, target, check):
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2", f"lowest routing layer {settings.get('MIN_ROUTING_LAYER')}")
    check.expect(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                 f"highest routing layer {settings.get('MAX_ROUTING_LAYER')}, {target['max_layer']} expected")
    highest = LAYER_ORDER.index(target["max_layer"])
    for bterm in block.getBTerms():
        _, _, _, layer = port_edge(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            check.expect(layers == {target["supply_layer"]}, f"supply pins of {bterm.getName()} on {sorted(layers)}")
        elif layer is not None:
            check.expect(LAYER_ORDER.index(layer) <= highest, f"port {bterm.getName()} on {layer}")
    above, empty, decoded = collections.defaultdict(list), [], 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = routed_layers(wire)
        decoded += 1
        if not layers:
            empty.append(net.getName())
        for layer in layers:
            if LAYER_ORDER.index(layer) > highest:
                above[layer].append(net.getName())
    print(f"routed wires of {decoded} nets decoded")
    check.expect(not empty, f"{len(empty)} wires decode to no shape, such as {empty[:3]}")
    for layer, names in sorted(above.items()):
        check.expect(False, f"{len(names)} nets routed above {target['max_layer']} on {layer}, such as {sorted(names)[:3]}")

    # Grid layers (those with straps or rails over 50 um), and TopMetal2 spacing (TM2.bR)
    grid = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    grid[shape.getTechLayer().getName()].append((net.getName(), box(block, shape)))
    straps = {layer for layer, shapes in grid.items()
              if any(max(b[2] - b[0], b[3] - b[1]) > 50.0 for _, b in shapes)}
    check.expect(straps == target["grid_layers"], f"grid on {sorted(straps)}, {sorted(target['grid_layers'])} expected")
    check_tm2_spacing(grid.get("TopMetal2", []), check)


def check_tm2_spacing(shapes, check):
    """Lines wider than 5 um keep 5 um to a neighbour that runs beside them for over 50 um."""
    close = []
    for i, (_, a) in enumerate(shapes):
        for _, b in shapes[i + 1:]:
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > 5.0
            if not wide:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > 50.0 and run_y < 5.0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            elif run_y > 50.0 and run_x < 5.0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            else:
                continue
            if 0 < gap < 5.0:
                close.append((a, b, gap))
    check.expect(not close, f"{len(close)} TopMetal2 pairs closer than 5 um (TM2.bR), such as {close[:1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the placement stage's NAME=value listing")
    parser.add_argument("--scan", required=True, help="chain definitions in the scan section syntax of DEF")
    parser.add_argument("--pending", help="the pending list; a row utilization-LEVEL holds that figure open")
    arguments = parser.parse_args()

    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    settings = read_settings(arguments.settings)
    target = TARGETS[arguments.level]

    check = Check()
    open_key = f"utilization-{arguments.level}"
    check_utilization(block, target["utilization"], check,
                      open_key if open_key in read_pending(arguments.pending) else None)
    check_keepouts(block, float(settings["LRE_HALO_X"]), float(settings["LRE_HALO_Y"]), check)
    check_macros(block, arguments.level, check)
    check_supplies(block, check)
    if arguments.level == "lre_slice":
        check_slice(block, settings, check)
    else:
        check_top(block, target, float(settings.get("LRE_RING_MARGIN", 0)), check)
    check_spares(block, settings, check)
    check_scan(block, read_chains(arguments.scan), target, settings["LRE_SYNC_PATTERN"], check)
    check_layers(block, settings, target, check)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
