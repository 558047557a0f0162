#!/usr/bin/env python3
"""Design description of an ECO's patched copy: the level's own, with each patched file taken from the copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, laid out as the project")
    parser.add_argument("--patched", nargs="*", default=[], help="files that the patch changes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    copy = arguments.copy.rstrip("/")
    replaced = set()

    def take(files):
        result = []
        for name in files:
            if name in arguments.patched:
                result.append(f"{copy}/{name}")
                replaced.add(name)
            else:
                result.append(name)
        return result

    design["files"] = take(design["files"])
    if "bench" in design:
        design["bench"]["files"] = take(design["bench"]["files"])

    missing = sorted(set(arguments.patched) - replaced)
    if missing:
        print(f"eco_design: the design description names no {' '.join(missing)}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
