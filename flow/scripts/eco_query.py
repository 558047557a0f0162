#!/usr/bin/env python3
"""Nets of a gate-level netlist that carry a given decode of some inputs, for an ECO."""

import argparse
import re
import sys
from pathlib import Path


def liberty_cells(paths):
    """Each cell's output functions and input pins, from Liberty 'function' attributes."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = {}
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"functions": {}, "inputs": set(), "sequential": False})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
            if match:
                cell["sequential"] = True
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].add(pin)
                direction[pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                cell["functions"][pin] = match.group(1)
    return cells


def python_expression(function):
    """Liberty's operators as Python's on integers that hold one pattern per bit."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    return re.sub(r"\b1\b", "~0", text)


def read_netlist(path, top):
    """Instances of the top module: master, name and pin-to-net map, with assigns as buffers."""
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"eco_query: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"//[^\n]*", "", body)
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire", "reg", "module") or statement.startswith("("):
            continue
        if words[0] == "assign":
            left, _, right = words[1].partition("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = net.strip()
        instances.append((match.group(1), match.group(2).strip(), pins))
    return instances, assigns


def bus_bits(text):
    """'name[11:2]' as ['name[11]', ..., 'name[2]']; a plain name as itself."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--inputs", required=True, help="input bus, such as 'ahb_haddr[11:2]'")
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True, help="the decode: inputs equal to this")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    inputs = bus_bits(arguments.inputs)
    width = len(inputs)
    patterns = 1 << width
    mask = (1 << patterns) - 1

    # Input bit k of the bus (most significant first) as a pattern word
    values = {}
    for position, name in enumerate(inputs):
        weight = width - 1 - position
        word = 0
        for pattern in range(patterns):
            if pattern >> weight & 1:
                word |= 1 << pattern
        values[name] = word
    decode = 1 << arguments.value

    # Drivers of every net by a combinational cell; registers, macros and ties end the cone
    drivers = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            continue
        for pin, function in cell["functions"].items():
            if pin in pins and pins[pin] and not re.search(r"\bI?QN?\b", function):
                drivers[pins[pin]] = (name, master, python_expression(function), pins, cell["inputs"])
    for left, right in assigns:
        drivers.setdefault(left, ("assign", "assign", "pins['A']", {"A": right}, {"A"}))

    # Evaluate each net whose support lies within the inputs; None marks any other support
    memo = dict(values)
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in ("1'b0", "1'h0"):
            memo[net] = 0
            return 0
        if net in ("1'b1", "1'h1"):
            memo[net] = mask
            return mask
        driver = drivers.get(net)
        if driver is None:
            return None
        _, _, expression, pins, input_pins = driver
        pin_values = {}
        for pin in input_pins:
            value = evaluate(pins.get(pin, ""))
            if value is None:
                return None
            pin_values[pin] = value
        value = eval(expression, {"pins": pin_values}) & mask
        memo[net] = value
        return value

    found = 0
    for net in sorted(drivers):
        value = evaluate(net)
        if value == decode:
            print(f"{net} true")
            found += 1
        elif value == mask ^ decode:
            print(f"{net} inverted")
            found += 1
    if not found:
        print(f"eco_query: no net carries {arguments.inputs} == {arguments.value:#x}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
