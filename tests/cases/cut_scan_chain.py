#!/usr/bin/env python3
"""Copies a scan-stitched netlist with one chain cut: the scan input of one flop is tied low."""

import argparse
import re
import sys
from pathlib import Path


def chain_members(scandef, chain):
    text = Path(scandef).read_text(errors="replace")
    match = re.search(r"^\s*-\s+" + re.escape(chain) + r"\s*$(.*?);", text, re.M | re.S)
    if not match:
        raise ValueError(f"no chain {chain} in {scandef}")
    ordered = match.group(1).split("+ ORDERED", 1)[-1].split("+ STOP", 1)[0]
    return [line.split()[0].replace("\\", "") for line in ordered.splitlines() if "( IN" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-stitched netlist")
    parser.add_argument("scandef", help="its scan definition file")
    parser.add_argument("output", help="netlist with the cut")
    parser.add_argument("--chain", default="chain3", help="chain to cut (default chain3)")
    parser.add_argument("--pin", default="SCD", help="scan input pin of the flops")
    arguments = parser.parse_args()

    members = chain_members(arguments.scandef, arguments.chain)
    if len(members) < 3:
        print(f"cut: {arguments.chain} has only {len(members)} flops")
        return 2
    flop = members[len(members) // 2]

    # The instance, with an escaped name where it holds brackets or dots
    text = Path(arguments.netlist).read_text()
    name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_$]", flop) else re.escape(flop) + r"\s"
    instance = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        print(f"cut: no instance {flop} in {arguments.netlist}")
        return 2
    connections = instance.group(1)
    cut = re.sub(r"\." + arguments.pin + r"\s*\([^()]*\)", f".{arguments.pin}(1'b0)", connections, count=1)
    if cut == connections:
        print(f"cut: {flop} has no pin {arguments.pin}")
        return 2
    Path(arguments.output).write_text(text[:instance.start(1)] + cut + text[instance.end(1):])
    print(f"cut: {arguments.chain} at flop {len(members) // 2 + 1} of {len(members)} ({flop}), {arguments.pin} tied low, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
