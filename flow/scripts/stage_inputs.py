#!/usr/bin/env python3
"""Content hash of what one flow stage reads: its settings and the files they name."""

import argparse
import hashlib
import os
import sys
from pathlib import Path

import yaml


def stage_variables(stage):
    """Names of the OpenROAD-flow-scripts variables that the stage reads, from the flow's own table."""
    table = Path(os.environ["FLOW_HOME"]) / "scripts" / "variables.yaml"
    with open(table) as handle:
        data = yaml.safe_load(handle)
    names = []
    for name, entry in data.items():
        stages = entry.get("stages", [])
        if stage in stages or "All stages" in stages:
            names.append(name)
    return names


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def settings_digest(listing):
    """Each line is NAME=value. Every word of a value that names a file adds that file's content."""
    lines = sorted(line.strip() for line in Path(listing).read_text().splitlines() if line.strip())
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
        name, _, value = line.partition("=")
        for word in value.split():
            if os.path.isfile(word):
                digest.update(f"{name} {word} {file_digest(word)}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    names = commands.add_parser("names", help="variables of a stage, on one line")
    names.add_argument("stage")
    digest = commands.add_parser("digest", help="hash of a NAME=value listing and the files it names")
    digest.add_argument("listing")
    arguments = parser.parse_args()

    if arguments.command == "names":
        print(" ".join(stage_variables(arguments.stage)))
    else:
        print(settings_digest(arguments.listing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
