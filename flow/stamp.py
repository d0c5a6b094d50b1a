#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a digest of files and settings, only where it changed.")
parser.add_argument("stamp", type=Path)
parser.add_argument("files", nargs="*", type=Path)
parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
arguments = parser.parse_intermixed_args()

digest = hashlib.sha256()
for value in arguments.value:
    digest.update(f"value {value}\n".encode())
for path in arguments.files:
    if not path.is_file():
        sys.exit(f"stamp.py: {path} is missing")
    digest.update(f"file {path}\n".encode())
    digest.update(path.read_bytes())

text = digest.hexdigest() + "\n"
if not arguments.stamp.exists() or arguments.stamp.read_text() != text:
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(text)
