#!/usr/bin/env python3
"""Prints a design's RTL files: designs/NAME.json's "files", else every
SystemVerilog file under rtl/."""
import glob
import json
import os
import sys

name = sys.argv[1]
path = os.path.join("designs", name + ".json")
if os.path.exists(path):
    with open(path) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/**/*.sv", recursive=True))
print(" ".join(files))
