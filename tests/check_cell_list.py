#!/usr/bin/env python3
"""List-compliance check: every instance of a gate netlist is an approved cell, an approved macro or a module of the netlist,
and every buffer or inverter on a clock path is one of the clock tree's cells."""

import argparse
import collections
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
import approved_cells  # noqa: E402

KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg", "logic", "tri", "supply0", "supply1", "parameter",
            "localparam", "defparam", "genvar", "integer", "specify", "endspecify", "initial", "always"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.split(r"(\bendmodule\b|;)", text)


def identifier(text):
    """The first identifier of text and the rest, escaped names included."""
    text = text.lstrip()
    match = re.match(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", text)
    return (match.group(0), text[match.end():]) if match else (None, text)


@dataclass
class Module:
    ports: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri"}


def split_top(text, separator=","):
    """Parts of text between separators that stand outside every bracket."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def closing(text, start):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced brackets in '{text[:80]}'")


def connections(text):
    """{pin: expression} of named connections, or [expression] of ordered ones."""
    text = text.strip()
    if not text.startswith("("):
        return {}
    body = text[1:closing(text, 0)]
    if not body.lstrip().startswith("."):
        return split_top(body)
    found = {}
    for part in split_top(body):
        pin, rest = identifier(part[1:])
        rest = rest.strip()
        found[pin] = rest[1:closing(rest, 0)].strip() if rest.startswith("(") else ""
    return found


def read_netlist(paths):
    """{module: Module} in the order of the files, with each instance as (cell, instance, connections)."""
    modules, current = {}, None
    for path in paths:
        for part in statements(Path(path).read_text(errors="replace")):
            if part == "endmodule":
                current = None
                continue
            if part == ";":
                continue
            word, rest = identifier(part)
            if word == "module":
                name, rest = identifier(rest)
                current = modules.setdefault(name, Module())
                rest = re.sub(r"^\s*#\s*\((?:[^()]|\([^()]*\))*\)", "", rest).strip()
                if rest.startswith("("):
                    for port in split_top(rest[1:closing(rest, 0)]):
                        words = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]", port)
                        declared = [item for item in words if item not in DECLARATIONS and item != "signed"]
                        ranges = [item for item in declared if item.startswith("[")]
                        names = [item for item in declared if not item.startswith("[")]
                        if names:
                            current.ports.append(names[-1])
                            if ranges and words[0] in DECLARATIONS:
                                current.ranges[names[-1]] = bounds(ranges[-1])
            elif current is None or not word:
                continue
            elif word in DECLARATIONS:
                while re.match(r"\s*(wire|reg|logic|signed)\b", rest):
                    rest = re.sub(r"^\s*(wire|reg|logic|signed)\b", "", rest)
                range_match = re.match(r"\s*(\[[^\]]*\])", rest)
                if range_match:
                    rest = rest[range_match.end():]
                for name in split_top(rest):
                    name, _ = identifier(name)
                    if name and range_match:
                        current.ranges[name] = bounds(range_match.group(1))
            elif word == "assign":
                for pair in split_top(rest):
                    left, _, right = pair.partition("=")
                    current.assigns.append((left.strip(), right.strip()))
            elif word not in KEYWORDS:
                rest = re.sub(r"^\s*#\s*\((?:[^()]|\([^()]*\))*\)", "", rest)
                instance, after = identifier(rest)
                after = after.lstrip()
                if instance and after.startswith(("(", "[")):
                    if after.startswith("["):
                        after = after[closing(after, 0) + 1:].lstrip()
                    current.instances.append((word, instance, connections(after)))
    return modules


def bounds(text):
    match = re.fullmatch(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text.strip())
    if not match:
        raise ValueError(f"range {text} is not two numbers")
    return int(match.group(1)), int(match.group(2))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def expression_bits(module, text):
    """Bits of an expression, most significant first; None stands for a constant bit."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        body = text[1:closing(text, 0)].strip()
        repeat = re.match(r"(\d+)\s*\{", body)
        if repeat:
            return expression_bits(module, body[repeat.end() - 1:]) * int(repeat.group(1))
        return [bit for part in split_top(body) for bit in expression_bits(module, part)]
    constant = re.fullmatch(r"(\d*)\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+", text)
    if constant:
        return [None] * (int(constant.group(1)) if constant.group(1) else 1)
    name, rest = identifier(text)
    if name is None:
        raise ValueError(f"cannot read the connection '{text}'")
    rest = rest.strip()
    if rest.startswith("["):
        select = rest[1:closing(rest, 0)]
        if ":" in select:
            msb, lsb = (int(value) for value in select.split(":"))
            return [f"{name}[{index}]" for index in span(msb, lsb)]
        return [f"{name}[{int(select)}]"]
    if name in module.ranges:
        return [f"{name}[{index}]" for index in span(*module.ranges[name])]
    return [name]


class Nets:
    """Union of bit names across the hierarchy, so that every wire of one net has one root."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def join_bits(nets, left, right):
    """Joins two bit lists from the least significant end, as a port connection does."""
    for first, second in zip(reversed(left), reversed(right)):
        if first is not None and second is not None:
            nets.join(first, second)


def flatten(modules):
    """({cell: [instance paths]}, nets, [(path, cell, {pin: [bits]})], {port: [bits]} of the tops)."""
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    found = collections.defaultdict(list)
    nets, leaves, ports = Nets(), [], {}

    def local(prefix, bits):
        return [None if bit is None else prefix + bit for bit in bits]

    def walk(name, prefix, depth):
        if depth > 64:
            raise ValueError(f"the hierarchy under {name} is deeper than 64 levels")
        module = modules[name]
        for left, right in module.assigns:
            join_bits(nets, local(prefix, expression_bits(module, left)), local(prefix, expression_bits(module, right)))
        for cell, instance, wiring in module.instances:
            if isinstance(wiring, list):
                order = modules[cell].ports if cell in modules else []
                wiring = dict(zip(order, wiring))
            pins = {pin: local(prefix, expression_bits(module, text)) for pin, text in wiring.items()}
            if cell in modules:
                inner = f"{prefix}{instance}/"
                for pin, bits in pins.items():
                    join_bits(nets, bits, local(inner, expression_bits(modules[cell], pin)))
                walk(cell, inner, depth + 1)
            else:
                found[cell].append(prefix + instance)
                leaves.append((prefix + instance, cell, pins))

    for top in [name for name in modules if name not in used]:
        for port in modules[top].ports:
            ports[port] = expression_bits(modules[top], port)
        walk(top, "", 0)
    return found, nets, leaves, ports


def clock_paths(cells, nets, leaves, ports, clocks):
    """(roots found, {instance path: (cell, net)}) of every buffer or inverter between a clock root and its sinks."""
    loads, outputs = collections.defaultdict(list), {}
    gates = []
    for path, cell, pins in leaves:
        library = cells.get(cell)
        if library is None:
            continue
        directions = {pin.name: pin.direction for pin in library.pins}
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if directions.get(pin) == "input":
                    loads[nets.find(bit)].append((path, cell))
                elif directions.get(pin) == "output":
                    outputs[path] = nets.find(bit)
        if library.clock_gate and path in outputs:
            gates.append(path)

    roots = [port for port in clocks if port in ports]
    queue = [(nets.find(bit), port) for port in roots for bit in ports[port] if bit is not None]
    queue += [(outputs[path], f"{path} (clock gate)") for path in gates]
    seen, on_path = set(), {}
    while queue:
        net, root = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for path, cell in loads[net]:
            if approved_cells.is_buffer_or_inverter(cells[cell]):
                on_path[path] = (cell, root)
                if path in outputs:
                    queue.append((outputs[path], root))
    return roots, len(gates), on_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog")
    parser.add_argument("--lib", default=approved_cells.DEFAULT_LIBERTY, help="Liberty of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="a further approved macro")
    parser.add_argument("--clock", action="append", help="a clock port of the top; default clk and hclk, where present")
    arguments = parser.parse_args()

    try:
        cells = approved_cells.load(arguments.lib)
        approved, removed, clock_tree = approved_cells.classify(cells)
        modules = read_netlist(arguments.netlists)
        found, nets, leaves, ports = flatten(modules)
        roots, gates, on_path = clock_paths(cells, nets, leaves, ports, arguments.clock or ["clk", "hclk"])
    except (OSError, ValueError) as error:
        print(f"cell list check: cannot run: {error}")
        return 2
    total = sum(map(len, found.values()))
    if not total:
        print(f"cell list check: cannot run: no instance found in {' '.join(arguments.netlists)}")
        return 2
    if not roots:
        print(f"cell list check: cannot run: no clock port {' or '.join(arguments.clock or ['clk', 'hclk'])} in the top")
        return 2

    allowed = set(approved) | set(approved_cells.APPROVED_MACROS) | set(arguments.macro)
    outside = {cell: paths for cell, paths in found.items() if cell not in allowed}
    print(f"cell list check: {' '.join(arguments.netlists)}")
    print(f"  {total} instances of {len(found)} cells or macros, {sum(map(len, outside.values()))} outside the approved list")
    print()
    print(f"  {'cell':32} {'count':>8}  verdict")
    for cell in sorted(found, key=lambda name: (name not in outside, name)):
        if cell in outside:
            why = removed.get(cell, "not in the library or the macro list")
            example = ", ".join(outside[cell][:3]) + (" ..." if len(outside[cell]) > 3 else "")
            verdict = f"OUTSIDE ({why}): {example}"
        else:
            verdict = "macro" if cell not in approved else "approved"
        print(f"  {cell:32} {len(found[cell]):8}  {verdict}")

    # Clock tree: buffers and inverters from each clock port and clock gate output to the sinks
    weak = {path: placed for path, placed in on_path.items() if placed[0] not in clock_tree}
    by_cell = collections.defaultdict(list)
    for path, (cell, _) in on_path.items():
        by_cell[cell].append(path)
    print()
    print(f"  clock paths from {', '.join(roots)} and {gates} clock gates: {len(on_path)} buffers and inverters, "
          f"{len(weak)} below drive {approved_cells.CLOCK_TREE_MIN_DRIVE}")
    for cell in sorted(by_cell, key=lambda name: (name in clock_tree, name)):
        if cell in clock_tree:
            verdict = "clock tree"
        else:
            paths = sorted(path for path in by_cell[cell] if path in weak)
            example = ", ".join(f"{path} from {weak[path][1]}" for path in paths[:3]) + (" ..." if len(paths) > 3 else "")
            verdict = f"CLOCK PATH (not a clock tree cell): {example}"
        print(f"  {cell:32} {len(by_cell[cell]):8}  {verdict}")
    print()
    failed = bool(outside or weak)
    print("cell list check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
