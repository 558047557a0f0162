#!/usr/bin/env python3
"""Copies a netlist with one gate changed: a NAND2 that feeds a flop's D pin becomes a NOR2."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist")
    parser.add_argument("output", help="netlist with the changed gate")
    parser.add_argument("--flop", default="dfrbp", help="part of the flop cell names (default dfrbp)")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    instances = list(INSTANCE.finditer(text))

    # Nets that reach a flop's data pin
    flop_data = set()
    for instance in instances:
        if arguments.flop in instance.group(1):
            for pin, net in CONNECTION.findall(instance.group(3)):
                if pin == "D":
                    flop_data.add(net.strip())

    # The first NAND2 in file order whose output is one of them
    for instance in instances:
        cell = instance.group(1)
        if not re.fullmatch(r"sg13g2_nand2_\d+", cell):
            continue
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(instance.group(3)))
        if pins.get("Y") in flop_data:
            swapped = cell.replace("nand2", "nor2")
            Path(arguments.output).write_text(text[:instance.start(1)] + swapped + text[instance.end(1):])
            print(f"swap: {instance.group(2)} {cell} -> {swapped}, output {pins['Y']}, in {arguments.output}")
            return 0

    print(f"swap: no NAND2 drives a flop's D pin in {arguments.netlist}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
