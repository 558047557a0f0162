#!/usr/bin/env python3
"""Scan chains of a level as a readable list, from the scan section that the layout flow writes."""

import argparse
import re
import sys
from pathlib import Path


def read_chains(path):
    """[(name, scan in, scan out, clock, [flops])] in the order of the file."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no SCANCHAINS section")
    chains = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name, ends, clock, flops = tokens[1], {}, "", []
        position, depth, listing = 2, 0, False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0 and token == "+":
                keyword = tokens[position + 1]
                listing = keyword in ("ORDERED", "FLOATING")
                if keyword in ("START", "STOP") and tokens[position + 2] == "PIN":
                    ends[keyword] = tokens[position + 3]
                elif keyword == "PARTITION":
                    clock = tokens[position + 2]
                position += 1
            elif depth == 0 and listing:
                flops.append(token.replace("\\", ""))
            position += 1
        if "START" not in ends or "STOP" not in ends or not flops:
            raise ValueError(f"{path}: chain {name} lacks a scan input, a scan output or flops")
        chains.append((name, ends["START"], ends["STOP"], clock, flops))
    if len(chains) != int(section.group(1)):
        raise ValueError(f"{path}: SCANCHAINS declares {section.group(1)} chains, {len(chains)} read")
    return chains


def port_bit(port):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not found:
        raise ValueError(f"scan port {port} is not one bit of a bus")
    return found.group(1), int(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--scandef", required=True, help="the level's scan section")
    parser.add_argument("--block", action="append", default=[], metavar="FILE:INSTANCE:BASE",
                        help="a block's scan section; its chain c runs from the level's scan bit BASE + c")
    parser.add_argument("--shift", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held in shift mode")
    parser.add_argument("--rate", help="shift clock rate, as text")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.scandef)
        blocks = []
        for item in arguments.block:
            path, instance, base = item.rsplit(":", 2)
            blocks.append((instance, int(base), read_chains(path)))
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2

    # Every scan bit of the level once, from its own chains or a block's. A block's
    # flops take the instance's name in front, so each chain is listed whole.
    rows = []
    for name, scan_in, scan_out, clock, flops in chains:
        rows.append((port_bit(scan_in)[1], scan_in, scan_out, clock, flops, name))
    for instance, base, block_chains in blocks:
        for name, scan_in, scan_out, clock, flops in block_chains:
            bus_in, bit_in = port_bit(scan_in)
            bus_out, bit_out = port_bit(scan_out)
            rows.append((base + bit_in, f"{bus_in}[{base + bit_in}]", f"{bus_out}[{base + bit_out}]",
                         clock, [f"{instance}/{flop}" for flop in flops], f"{instance} {name}"))
    bits = sorted(row[0] for row in rows)
    if bits != list(range(len(bits))):
        print(f"scan chains: the scan bits {bits} are not 0 to {len(bits) - 1} once each", file=sys.stderr)
        return 2

    print(f"Scan chains of {arguments.level}")
    print()
    if arguments.shift:
        print(f"Shift mode holds {' and '.join(arguments.shift)}.")
    if arguments.rate:
        print(f"Every clock runs at {arguments.rate} in shift.")
    print("Each chain shifts on the rising edge of its clock. Position 1 is the flop next to the scan input,")
    print("so a bit reaches the scan output as many cycles after it is applied as the chain has flops.")
    print()
    print(f"{'scan in':14} {'scan out':14} {'clock':6} {'flops':>6}  chain")
    for _, scan_in, scan_out, clock, flops, name in sorted(rows):
        print(f"{scan_in:14} {scan_out:14} {clock:6} {len(flops):6}  {name}")
    for _, scan_in, scan_out, clock, flops, name in sorted(rows):
        print()
        print(f"{name}: {scan_in} to {scan_out}, {clock}, {len(flops)} flops")
        for position, flop in enumerate(flops, 1):
            print(f"{position:6}  {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
