#!/usr/bin/env python3
"""Gathers the hand-off package of every level from its views folder."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

LEVELS = ("lti_lane", "lti_index", "lti_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def level_files(name):
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"{name}_{corner}.lib" for corner in CORNERS]
    files += [f"{name}_{corner}.spef" for corner in CORNERS]
    files += [f"{name}_{mode}.sdc" for mode in MODES]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--placeholders", action="store_true", help="write a set of one-byte views and stop")
    options = parser.parse_args()

    # PLACEHOLDER VIEWS FOR THE SCRIPT'S OWN CHECK
    if options.placeholders:
        for name in LEVELS:
            folder = os.path.join(options.views, name)
            os.makedirs(folder, exist_ok=True)
            for file in level_files(name):
                with open(os.path.join(folder, file), "w") as handle:
                    handle.write("x")
            for record, text in ((f"{name}.stage", "6_final"), (f"{name}.handoff", "6_final extracted")):
                with open(os.path.join(folder, record), "w") as handle:
                    handle.write(text + "\n")
        return 0

    # CHECKS
    # Every view must come from the final database with extracted parasitics.
    errors = []
    for name in LEVELS:
        folder = os.path.join(options.views, name)
        for file in level_files(name):
            if not os.path.isfile(os.path.join(folder, file)):
                errors.append(f"{name}: {file} is missing")
        for record, expected in ((f"{name}.stage", "6_final"), (f"{name}.handoff", "6_final extracted")):
            path = os.path.join(folder, record)
            text = open(path).read().strip() if os.path.isfile(path) else "missing"
            if text != expected:
                errors.append(f"{name}: {record} reads '{text}', not '{expected}'")
    if errors:
        for error in errors:
            print(f"HANDOFF FAIL {error}")
        return 1

    # PACKAGE
    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    source = commit()
    lines = [f"# Sibia-LTI hand-off package from commit {source}", "# sha256  bytes  file"]
    for name in LEVELS:
        os.makedirs(os.path.join(options.out, name))
        for file in level_files(name):
            target = os.path.join(options.out, name, file)
            shutil.copyfile(os.path.join(options.views, name, file), target)
            lines.append(f"{sha256(target)}  {os.path.getsize(target)}  {name}/{file}")
    with open(os.path.join(options.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF {len(lines) - 2} files in {options.out} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
