#!/usr/bin/env python3
# Content stamp for flow stages
"""Rewrite STAMP only when the hash of the given files and values changes.

Make compares dates, so a stage that depends on its stamp reruns only when
the content of its inputs changed, never because a file was merely touched.
"""
import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--values", nargs="*", default=[])
args = parser.parse_args()

# Hash each input
lines = []
for name in args.files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: missing input {name}")
    lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
lines += [f"value  {value}" for value in args.values]
text = "\n".join(lines) + "\n"

# Keep the old stamp and its date when nothing changed
stamp = pathlib.Path(args.stamp)
if stamp.is_file() and stamp.read_text() == text:
    print(f"stamp: {stamp.name} unchanged")
else:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed, stage reruns")
