#!/usr/bin/env python3
"""List-compliance check: every instance of a gate netlist is an approved cell, an approved macro or a module of the netlist."""

import argparse
import collections
import re
import sys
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


def read_netlist(paths):
    """{module: [(cell, instance)]} in the order of the files."""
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
                name, _ = identifier(rest)
                current = modules.setdefault(name, [])
            elif current is not None and word and word not in KEYWORDS:
                rest = re.sub(r"^\s*#\s*\((?:[^()]|\([^()]*\))*\)", "", rest)
                instance, after = identifier(rest)
                if instance and after.lstrip().startswith(("(", "[")):
                    current.append((word, instance))
    return modules


def flat_counts(modules):
    """{cell: [instance paths]} from every module that no other one instantiates."""
    used = {cell for instances in modules.values() for cell, _ in instances}
    found = collections.defaultdict(list)

    def walk(module, prefix, depth):
        if depth > 64:
            raise ValueError(f"the hierarchy under {module} is deeper than 64 levels")
        for cell, instance in modules[module]:
            if cell in modules:
                walk(cell, f"{prefix}{instance}/", depth + 1)
            else:
                found[cell].append(prefix + instance)

    for top in [name for name in modules if name not in used]:
        walk(top, "", 0)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog")
    parser.add_argument("--lib", default=approved_cells.DEFAULT_LIBERTY, help="Liberty of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="a further approved macro")
    arguments = parser.parse_args()

    try:
        approved, removed, _ = approved_cells.classify(approved_cells.load(arguments.lib))
        modules = read_netlist(arguments.netlists)
        found = flat_counts(modules)
    except (OSError, ValueError) as error:
        print(f"cell list check: cannot run: {error}")
        return 2
    total = sum(map(len, found.values()))
    if not total:
        print(f"cell list check: cannot run: no instance found in {' '.join(arguments.netlists)}")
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
    print()
    print("cell list check: " + ("FAIL" if outside else "PASS"))
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
