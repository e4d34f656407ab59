#!/usr/bin/env python3
"""Stands in for a sign-off run in the stamp check: writes OUT/report.json listing INPUT with its sha256,
counts its calls in OUT.calls, and exits with STATUS."""
import hashlib
import json
import os
import sys

out, status, name = sys.argv[1], int(sys.argv[2]), sys.argv[3]  # a configuration may follow, unread
os.makedirs(out, exist_ok=True)
with open(name, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
with open(os.path.join(out, "report.json"), "w") as handle:
    json.dump({"verdict": "FAIL" if status else "PASS", "inputs": {name: digest}}, handle)
with open(out + ".calls", "a") as handle:
    handle.write("run\n")
sys.exit(status)
