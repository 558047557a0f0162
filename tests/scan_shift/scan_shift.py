#!/usr/bin/env python3
"""Scan shift simulation of a level's scan-stitched netlist: a known pattern through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Cycles shifted beyond the longest chain, so that every chain passes this many bits whole
EXTRA_CYCLES = 256


class CannotRun(Exception):
    pass


def read_chains(path, base):
    """[(port index, length, clock, first flop, last flop)] from the SCANCHAINS section of a DEF or scan definition file."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no SCANCHAINS section")
    chains = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name, start, stop, clock, members = tokens[1], None, None, "", []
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
                if keyword in ("START", "STOP"):
                    pin = tokens[position + 3] if tokens[position + 2] == "PIN" else None
                    if keyword == "START":
                        start = pin
                    else:
                        stop = pin
                elif keyword == "PARTITION":
                    clock = tokens[position + 2]
                position += 1
            elif depth == 0 and listing:
                members.append(token.replace("\\", ""))
            position += 1
        indices = [re.search(r"\[(\d+)\]$", pin or "") for pin in (start, stop)]
        if not all(indices) or indices[0].group(1) != indices[1].group(1):
            raise CannotRun(f"{path}: chain {name} runs from {start} to {stop}, not between one bit of the scan ports")
        if not members:
            raise CannotRun(f"{path}: chain {name} has no flop")
        chains.append((base + int(indices[0].group(1)), len(members), clock, members[0], members[-1]))
    if len(chains) != int(section.group(1)):
        raise CannotRun(f"{path}: SCANCHAINS declares {section.group(1)} chains, {len(chains)} read")
    return chains


def read_ports(paths, top):
    """[(direction, width or None, name)] of the top module, non-ANSI or ANSI."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        body = match.group(1)
        ports = []
        declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed)?\s*"
                                 r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*(?=;|\)\s*;|,\s*(?:input|output|inout)\b)")
        for found in declaration.finditer(body):
            direction, msb, lsb, names = found.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
            for name in names.split(","):
                name = name.strip()
                if name:
                    ports.append((direction, width, name))
        if not ports:
            raise CannotRun(f"module {top} in {path} declares no port")
        return ports
    raise CannotRun(f"no module {top} in {' '.join(map(str, paths))}")


def write_models(build, liberty, sram_liberty):
    """Cell models from the Liberty views, the SRAMs as empty boxes with their pins."""
    if not shutil.which("yosys"):
        raise CannotRun("yosys is not installed")
    cells = build / "cells_from_liberty.v"
    boxes = build / "macro_pins_from_liberty.v"
    script = (f"read_liberty -ignore_miss_func {liberty}; "
              f"read_liberty -lib {' '.join(map(str, sram_liberty))}; "
              f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {boxes}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells.is_file() or not boxes.is_file():
        raise CannotRun(f"cell models from Liberty: {result.stderr.strip() or result.stdout.strip()}")
    return [cells, boxes]


def write_bench(build, top, ports, chains, clocks, high, scan_in, scan_out):
    count = len(chains)
    cycles = max(length for _, length, *_ in chains) + EXTRA_CYCLES
    lengths = ", ".join(str(length) for _, length, *_ in sorted(chains))
    connections = []
    clock_ports = []
    for direction, width, name in ports:
        if name in clocks and direction == "input":
            clock_ports.append(name)
            connections.append(f".{name}({name})")
        elif name == scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == scan_out:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            value = "1'b1" if name in high else "1'b0"
            connections.append(f".{name}({{{width or 1}{{{value}}}}})")
        else:
            connections.append(f".{name}()")
    if not clock_ports:
        raise CannotRun(f"{top} has none of the clock inputs {', '.join(clocks)}")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "",
    ]
    lines += [f"  logic {name} = 1'b0;" for name in clock_ports]
    lines += [
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  bit pattern [CHAINS][CYCLES + 1];",
        "  int mismatches [CHAINS];",
        "  int first_miss [CHAINS];",
        "",
        "  // Every clock at 25 MHz, in phase",
    ]
    lines += [f"  always #20 {name} = ~{name};" for name in clock_ports]
    lines += [
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Pattern: a separate xorshift sequence for each chain, so that crossed chains show",
        "  function automatic bit [31:0] next_state(bit [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      bit [31:0] state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);",
        "      for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "        state = next_state(state);",
        "        pattern[chain][cycle] = state[31];",
        "      end",
        "      scan_in[chain] = pattern[chain][0];",
        "      mismatches[chain] = 0;",
        "      first_miss[chain] = -1;",
        "    end",
        "",
        "    // After rising edge k, scan_out of a chain of length L holds the bit applied before edge k - L + 1",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(negedge {clock_ports[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin",
        "          if (mismatches[chain] == 0)",
        "            first_miss[chain] = cycle;",
        "          mismatches[chain]++;",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d %0d %0d %0d %0d\", chain, LENGTH[chain], CYCLES - LENGTH[chain] + 1, mismatches[chain], first_miss[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    bench = build / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench, cycles


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", nargs="+", required=True, metavar="FILE[:BASE]",
                        help="scan definition file; chain c of the file is scan port bit BASE + c (BASE 0 if left out)")
    parser.add_argument("--lib", default=str(platform / "sg13g2_stdcell_typ_1p20V_25C.lib"), help="Liberty of the cells")
    parser.add_argument("--sram-lib", nargs="*", default=[str(platform / f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS],
                        help="Liberty of the macros, for their pins")
    parser.add_argument("--clock", nargs="+", default=["clk", "hclk"], help="clock inputs, all run in phase")
    parser.add_argument("--high", nargs="+", default=["test_mode", "scan_en", "rst_n", "hresetn"], help="inputs held at 1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--build", help="folder for the models, bench and simulator (default build/tests/scan_shift/TOP)")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run, each")
    arguments = parser.parse_args()
    build = Path(arguments.build or REPOSITORY / "build" / "tests" / "scan_shift" / arguments.top)

    try:
        for path in [*arguments.netlist, arguments.lib, *arguments.sram_lib]:
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        if not shutil.which("verilator"):
            raise CannotRun("verilator is not installed")
        chains = []
        for item in arguments.chains:
            path, _, base = item.partition(":")
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
            chains += read_chains(path, int(base or 0))
        ports = read_ports(arguments.netlist, arguments.top)
        widths = {name: width for _, width, name in ports}
        for port in (arguments.scan_in, arguments.scan_out):
            if port not in widths:
                raise CannotRun(f"{arguments.top} has no port {port}")
        numbers = sorted(index for index, *_ in chains)
        expected = list(range(widths[arguments.scan_out] or 1))
        if numbers != expected:
            missing = sorted(set(expected) - set(numbers))
            doubled = sorted({number for number in numbers if numbers.count(number) > 1})
            raise CannotRun(f"the chain definitions do not cover {arguments.scan_out} once each"
                            f" (without a definition: {missing or 'none'}, defined twice: {doubled or 'none'})")

        build.mkdir(parents=True, exist_ok=True)
        shutil.rmtree(build / "obj", ignore_errors=True)
        models = write_models(build, arguments.lib, arguments.sram_lib)
        bench, cycles = write_bench(build, arguments.top, ports, chains, arguments.clock, arguments.high,
                                    arguments.scan_in, arguments.scan_out)
    except (CannotRun, OSError, ValueError) as error:
        print(f"scan shift: cannot run: {error}")
        return 2

    # Build. The cell models are plain Verilog that Verilator's style checks dislike.
    started = time.time()
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir", str(build / "obj"),
               "-o", "scan_shift", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *map(str, models), str(HERE / "sg13g2_slgcp_1.v"), *map(str, arguments.netlist), str(bench)]
    with open(build / "build.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    built = time.time()
    if status != 0:
        tail = (build / "build.log").read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        print(f"scan shift: cannot run: the simulator build ended with {status} (log in {build / 'build.log'})")
        return 2

    # Run from a random state of every flop
    with open(build / "run.log", "w") as log:
        try:
            status = subprocess.run([str(build / "obj" / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    finished = time.time()
    output = (build / "run.log").read_text(errors="replace")
    results = {int(number): (int(length), int(checked), int(misses), int(first))
               for number, length, checked, misses, first in re.findall(r"^CHAIN (\d+) (\d+) (\d+) (\d+) (-?\d+)$", output, re.M)}
    if status != 0 or "SCAN DONE" not in output or len(results) != len(chains):
        print(output[-2000:])
        print(f"scan shift: cannot run: the simulation ended with {status} and {len(results)} of {len(chains)} chain results")
        return 2

    failed = 0
    print(f"scan shift: {arguments.top} from {' '.join(arguments.netlist)}, {len(chains)} chains, {cycles} cycles, seed {arguments.seed}")
    print(f"  {'chain':>5} {'clock':6} {'flops':>6} {'bits out':>8}  result")
    for number, length, clock, first, last in sorted(chains):
        length, checked, misses, first_miss = results[number]
        if misses:
            failed += 1
            verdict = f"FAIL: {misses} wrong bits, the first in cycle {first_miss} (flops {first} to {last})"
        else:
            verdict = "whole"
        print(f"  {number:>5} {clock:6} {length:>6} {checked:>8}  {verdict}")
    print(f"  build {built - started:.0f} s, run {finished - built:.0f} s, in {build}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
