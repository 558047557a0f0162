#!/usr/bin/env python3
"""Approved cell list of the SG13G2 standard cells, derived by rule from the installed Liberty."""

import argparse
import itertools
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

DEFAULT_LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Macros and hardened blocks that a final netlist may hold besides standard cells
APPROVED_MACROS = (
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lre_slice",
)

CLOCK_TREE_MIN_DRIVE = 4


@dataclass
class Pin:
    name: str
    direction: str = ""
    function: str = ""
    three_state: str = ""


@dataclass
class Cell:
    name: str
    footprint: str = ""
    pins: list = field(default_factory=list)
    sequential: bool = False
    clock_gate: bool = False

    def having(self, direction):
        return [pin for pin in self.pins if pin.direction == direction]


# Liberty reading

def _groups(text, keyword):
    """(name, body) of every outermost `keyword (name) { ... }` group in text."""
    braces = [(match.start(), match.group()) for match in re.finditer(r"[{}]", text)]
    found, index = [], 0
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{" % keyword, text):
        if found and match.start() < found[-1][2]:
            continue
        while braces[index][0] < match.end() - 1:
            index += 1
        depth = 0
        for position, brace in braces[index:]:
            depth += 1 if brace == "{" else -1
            index += 1
            if not depth:
                break
        found.append((match.group(1), text[match.end():position], position))
    return found


def _top_level(body):
    """The body with every nested group removed, so that only its own attributes are left."""
    kept, depth, start = [], 0, 0
    for match in re.finditer(r"[{}]", body):
        if match.group() == "{":
            if depth == 0:
                kept.append(body[start:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                start = match.end()
    if depth == 0:
        kept.append(body[start:])
    return "".join(kept)


def _attributes(body):
    """{name: value} of the simple attributes that stand directly in a group."""
    return {name: value.strip() for name, value in re.findall(r"\b(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", _top_level(body))}


def read_liberty(path):
    text = Path(os.path.expandvars(path)).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    for name, body, _ in _groups(text, "cell"):
        own = _attributes(body)
        cell = Cell(name, footprint=own.get("cell_footprint", ""))
        cell.clock_gate = bool(own.get("clock_gating_integrated_cell"))
        cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        for pin_name, pin_body, _ in _groups(body, "pin"):
            pin = _attributes(pin_body)
            cell.pins.append(Pin(pin_name, pin.get("direction", ""), pin.get("function", ""), pin.get("three_state", "")))
        cells[name] = cell
    return cells


# Boolean functions

def _evaluate(expression, values):
    """Value of a Liberty function under {input: 0 or 1}."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    return either()


def truth_table(function, inputs):
    return {bits: _evaluate(function, dict(zip(inputs, bits))) for bits in itertools.product((0, 1), repeat=len(inputs))}


def _is_wide_and_or(table):
    """AND, OR, NAND or NOR of all inputs, with any input polarity: a single row differs from all others."""
    ones = sum(table.values())
    return ones == 1 or ones == len(table) - 1


def _is_wide_mux(table, inputs):
    """A choice among four or more data inputs steered by select inputs."""
    count = len(inputs)
    for selects in range(2, count):
        data = count - selects
        if data < 4 or data > 1 << selects:
            continue
        for select_positions in itertools.combinations(range(count), selects):
            others = [index for index in range(count) if index not in select_positions]
            chosen = set()
            for select_bits in itertools.product((0, 1), repeat=selects):
                rows = [bits for bits in table if tuple(bits[index] for index in select_positions) == select_bits]
                follows = [index for index in others if all(table[bits] == bits[index] for bits in rows)]
                if not follows:
                    break
                chosen.add(follows[0])
            else:
                if len(chosen) >= 4:
                    return True
    return False


def _is_inverting(table, count):
    """Negative unate in every input, as an AOI or OAI gate is."""
    for index in range(count):
        for bits, value in table.items():
            if bits[index] == 0:
                raised = bits[:index] + (1,) + bits[index + 1:]
                if table[raised] > value:
                    return False
    return True


# Rules

def removal_reason(cell):
    """Why the approved list leaves the cell out, or None."""
    outputs, inouts, inputs = cell.having("output"), cell.having("inout"), cell.having("input")
    if any(pin.three_state for pin in outputs + inouts):
        return "tristate driver"
    if not outputs and inouts:
        return "bus holder"
    if cell.sequential or cell.clock_gate or len(outputs) != 1 or not outputs[0].function:
        return None
    function, names = outputs[0].function, [pin.name for pin in inputs]
    if len(names) == 1 and function.strip("() ") == names[0] and re.search(r"dly|delay", cell.name + " " + cell.footprint, re.I):
        return "delay cell"
    if len(names) < 4:
        return None
    table = truth_table(function, names)
    if _is_wide_and_or(table):
        return "AND, OR, NAND or NOR of four or more inputs"
    if _is_wide_mux(table, names):
        return "multiplexer of four or more data inputs"
    if _is_inverting(table, len(names)):
        return "AOI or OAI of four or more inputs"
    return None


def drive(cell):
    match = re.search(r"_(\d+)$", cell.name)
    return int(match.group(1)) if match else 0


def is_buffer_or_inverter(cell):
    outputs, inputs = cell.having("output"), cell.having("input")
    if cell.sequential or len(outputs) != 1 or len(inputs) != 1:
        return False
    function = outputs[0].function.replace(" ", "")
    return function.strip("()") in (inputs[0].name, "!" + inputs[0].name) or function in ("!(%s)" % inputs[0].name,)


def classify(cells):
    """(approved, removed {cell: reason}, clock tree cells)."""
    removed = {name: reason for name, cell in cells.items() if (reason := removal_reason(cell))}
    approved = sorted(set(cells) - set(removed))
    clock_tree = [name for name in approved if is_buffer_or_inverter(cells[name]) and drive(cells[name]) >= CLOCK_TREE_MIN_DRIVE]
    clock_tree.sort(key=lambda name: ("!" in cells[name].having("output")[0].function, drive(cells[name])))
    return approved, removed, clock_tree


def load(liberty=DEFAULT_LIBERTY):
    path = Path(os.path.expandvars(liberty))
    if not path.is_file():
        raise FileNotFoundError(f"no Liberty at {path}")
    cells = read_liberty(path)
    if not cells:
        raise ValueError(f"no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", default=DEFAULT_LIBERTY, help="Liberty of the standard cells")
    shown = parser.add_mutually_exclusive_group()
    shown.add_argument("--dont-use", action="store_true", help="cells that the approved list removes, on one line")
    shown.add_argument("--clock-tree", action="store_true", help="buffers and inverters for the clock tree, on one line")
    shown.add_argument("--clock-buffers", action="store_true", help="the buffers alone of the clock tree list, on one line")
    shown.add_argument("--approved", action="store_true", help="approved cells, one a line")
    shown.add_argument("--make", action="store_true", help="the three lists as make variables")
    arguments = parser.parse_args()

    try:
        cells = load(arguments.lib)
    except (OSError, ValueError) as error:
        print(f"approved_cells: {error}", file=sys.stderr)
        return 2
    approved, removed, clock_tree = classify(cells)
    if not clock_tree:
        print("approved_cells: no buffer or inverter of drive 4 or more is left for the clock tree", file=sys.stderr)
        return 2

    buffers = [name for name in clock_tree if "!" not in cells[name].having("output")[0].function]
    if arguments.dont_use:
        print(" ".join(sorted(removed)))
    elif arguments.clock_tree:
        print(" ".join(clock_tree))
    elif arguments.clock_buffers:
        print(" ".join(buffers))
    elif arguments.make:
        print(f"DONT_USE_CELLS := {' '.join(sorted(removed))}")
        print(f"CLOCK_TREE_CELLS := {' '.join(clock_tree)}")
        print(f"CLOCK_TREE_BUFFERS := {' '.join(buffers)}")
    elif arguments.approved:
        print("\n".join(approved))
    else:
        print(f"{len(cells)} cells in {os.path.expandvars(arguments.lib)}")
        print(f"{len(approved)} approved, {len(removed)} removed, {len(clock_tree)} for the clock tree")
        print()
        for name in sorted(cells):
            verdict = f"removed: {removed[name]}" if name in removed else "clock tree" if name in clock_tree else "approved"
            print(f"  {name:24} {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
