#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own RTL and bench files."""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--copy", required=True, type=Path, help="folder of the patched copy, relative to the project's root")
arguments = parser.parse_args()

path = arguments.copy / "design.json"
design = json.loads(path.read_text())
copied = ("rtl/", "tb/", "model/")


def moved(name):
    if not name.startswith(copied):
        return name
    target = arguments.copy / name
    if not target.is_file():
        sys.exit(f"source json: FAIL {target} is missing")
    return str(target)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"source json: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {arguments.copy}")
