#!/usr/bin/env python3
"""Write a port-only black-box module for a partition, for synthesis of the level above."""
import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
text = source.read_text()
header = re.search(r"^module\s+\w+.*?^\);", text, re.M | re.S)
if header is None:
    sys.exit(f"{source}: no module header ending in a line ');'")
stub = f"// Port-only stub of {source.name}, written by scripts/partition_stub.py.\n(* blackbox *)\n{header.group(0)}\nendmodule\n"

# An unchanged stub keeps its time stamp, so make does not synthesize the top again.
if not target.exists() or target.read_text() != stub:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(stub)
