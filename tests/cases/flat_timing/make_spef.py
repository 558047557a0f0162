#!/usr/bin/env python3
"""Generates top.spef, block.spef and block_late_clock.spef, the parasitics of the flat timing case."""

import sys
from pathlib import Path

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "Kilnor-LRE tests"
*PROGRAM "make_spef.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def connection(name, direction):
    kind = "*I" if ":" in name else "*P"
    return f"{kind} {name} {direction}"


def write(path, design, nets):
    """nets: (name, driver, loads, resistance in ohm, capacitance in pF). The wire is a
    star: the driver reaches a middle node through the resistance, and each load hangs
    on that node through a tenth of it."""
    lines = [HEADER.format(design=design)]
    for name, driver, loads, resistance, capacitance in nets:
        middle = f"{name}:1"
        lines.append(f"*D_NET {name} {capacitance:.6f}")
        lines.append("*CONN")
        lines.append(connection(driver, "O" if ":" in driver else "I"))
        for load in loads:
            lines.append(connection(load, "I" if ":" in load else "O"))
        lines.append("*CAP")
        lines.append(f"1 {middle} {capacitance:.6f}")
        lines.append("*RES")
        lines.append(f"1 {driver} {middle} {resistance:.3f}")
        for number, load in enumerate(loads, start=2):
            lines.append(f"{number} {middle} {load} {resistance / 10:.3f}")
        lines.append("*END\n")
    path.write_text("\n".join(lines))
    print(f"wrote {path}")


def main():
    here = Path(__file__).resolve().parent
    blocks = [f"u_block{number}" for number in range(4)]

    write(here / "top.spef", "flat_case_top", [
        ("clk", "clk", ["clock_buffer:A"], 20.0, 0.004),
        ("clk_top", "clock_buffer:X", ["in_reg:CLK", "out_reg:CLK"] + [f"{block}:clk" for block in blocks], 60.0, 0.030),
        ("d", "d", ["in_reg:D"], 20.0, 0.003),
        ("to_block0", "in_reg:Q", ["u_block0:d"], 40.0, 0.008),
        ("block0_to_block1", "u_block0:q", ["u_block1:d"], 40.0, 0.008),
        ("block1_to_block2", "u_block1:q", ["u_block2:d"], 40.0, 0.008),
        ("block2_to_block3", "u_block2:q", ["u_block3:d"], 40.0, 0.008),
        ("from_block3", "u_block3:q", ["out_reg:D"], 40.0, 0.008),
        ("q", "out_reg:Q", ["q"], 20.0, 0.003),
    ])

    block = [
        ("clk", "clk", ["clock_buffer:A"], 10.0, 0.003),
        ("clk_local", "clock_buffer:X", ["first_reg:CLK", "second_reg:CLK"], 20.0, 0.006),
        ("d", "d", ["first_reg:D"], 10.0, 0.003),
        ("middle", "first_reg:Q", ["second_reg:D"], 10.0, 0.003),
        ("q", "second_reg:Q", ["q"], 10.0, 0.003),
    ]
    write(here / "block.spef", "flat_case_block", block)

    # The bad case: a long, loaded clock wire inside the block clocks its registers
    # about a nanosecond after the top's, so the path from in_reg into u_block0 misses
    # hold. Timed alone, neither level sees it.
    late = [(name, driver, loads, 4000.0, 0.300) if name == "clk_local" else (name, driver, loads, resistance, capacitance)
            for name, driver, loads, resistance, capacitance in block]
    write(here / "block_late_clock.spef", "flat_case_block", late)
    return 0


if __name__ == "__main__":
    sys.exit(main())
