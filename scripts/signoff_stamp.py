#!/usr/bin/env python3
"""Runs a sign-off command unless its last run judged the same inputs with the same tool and settings.

    signoff_stamp.py run OUT -- signoff run signoff/NAME.toml ... --out OUT

The stamp (OUT.stamp beside the run's folder) keeps the command, the tool's version, the run's own
settings (its configuration and the files it includes, the pending rows and record rows of its level,
and the reports of its hardened blocks' runs), the run's exit status and the inputs that the run's own
report.json lists with their sha256. A record run writes its level's rows of the record itself, so the
stamp takes those rows as they are after the run. The run is skipped, and its status
returned, only if all of these are unchanged and the report is the one that the stamp was written
from. Otherwise the command runs, and a stamp is written only when every input that the report lists
still has the content that the report gives, so a file changed during the run is never vouched for.
The stamp decides nothing about the design: the verdict stays the tool's, in OUT/report.json.
"""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version():
    result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def settings(command):
    """What a run reads besides its listed inputs: its configuration and the files that it includes, the
    pending rows of its level, its level's rows of the record (runs/signoff.csv), and the reports of the
    runs of its hardened blocks, which the levels check reads."""
    found = {}
    configs = [word for word in command if word.endswith(".toml")]
    for config in configs:
        level = os.path.splitext(os.path.basename(config))[0]
        path = os.path.join(ROOT, config)
        found[config] = sha256(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            found[name] = sha256(os.path.join(ROOT, name))
        for name, prefix in (("signoff/pending", f"{level}:"), ("runs/signoff.csv", f"{level},")):
            try:
                with open(os.path.join(ROOT, name)) as handle:
                    rows = [line for line in handle if line.startswith(prefix)]
            except OSError:
                rows = []
            found[f"{name} ({level})"] = hashlib.sha256("".join(rows).encode()).hexdigest()
        blocks = {macro["name"] for macro in data.get("macro", []) if "gds" in macro}
        for report in sorted(glob.glob(os.path.join(ROOT, "build", "signoff", "*", "report.json"))):
            try:
                with open(report) as handle:
                    name = json.load(handle).get("name")
            except (OSError, ValueError):
                continue
            if name in blocks:
                found[os.path.relpath(report, ROOT)] = sha256(report)
    return found


def level_of(command):
    configs = [word for word in command if word.endswith(".toml")]
    return os.path.splitext(os.path.basename(configs[0]))[0] if configs else ""


def report_inputs(out):
    """The inputs that the run's report lists, or None without a readable report."""
    path = os.path.join(out, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None, None
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        return None, None
    return inputs, sha256(path)


def unchanged(inputs):
    """Names of listed inputs whose content differs from the report's, or that are gone."""
    changed = []
    for name, digest in sorted(inputs.items()):
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(name)
    return changed


def current_stamp(out, command):
    """The stamp's content as it would be now, with the recorded status, or a reason why not."""
    try:
        with open(out + ".stamp") as handle:
            stamp = json.load(handle)
    except (OSError, ValueError):
        return None, "no stamp"
    inputs, report_digest = report_inputs(out)
    if inputs is None:
        return None, "no report"
    if stamp.get("command") != command:
        return None, "another command"
    if stamp.get("version") != tool_version():
        return None, "another tool version"
    if stamp.get("settings") != settings(command):
        return None, "sign-off settings changed"
    if stamp.get("report") != report_digest or stamp.get("inputs") != inputs:
        return None, "the report is not the stamped one"
    changed = unchanged(inputs)
    if changed:
        return None, f"{len(changed)} inputs changed, first {changed[0]}"
    return stamp, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["run", "current"])
    parser.add_argument("out")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command after --")
    out = os.path.normpath(args.out)

    stamp, reason = current_stamp(out, command)
    if stamp is not None:
        print(f"signoff_stamp: {out} unchanged since its run (status {stamp['status']}): not run again")
        return stamp["status"]
    if args.action == "current":
        print(f"signoff_stamp: {out} must run: {reason}")
        return 3

    print(f"signoff_stamp: {out} runs: {reason}", flush=True)
    if os.path.exists(out + ".stamp"):
        os.remove(out + ".stamp")
    before = (tool_version(), settings(command))
    status = subprocess.run(command).returncode
    after = (tool_version(), settings(command))
    if after[0] != before[0] or {k: v for k, v in after[1].items() if k != f"runs/signoff.csv ({level_of(command)})"} \
            != {k: v for k, v in before[1].items() if k != f"runs/signoff.csv ({level_of(command)})"}:
        print(f"signoff_stamp: the tool or the run's settings changed during the run of {out}: no stamp")
        return status
    inputs, report_digest = report_inputs(out)
    if inputs is None:
        print(f"signoff_stamp: {out} has no readable report with inputs: no stamp")
        return status
    changed = unchanged(inputs)
    if changed:
        print(f"signoff_stamp: {len(changed)} inputs of {out} changed during the run (first {changed[0]}): no stamp")
        return status
    with open(out + ".stamp", "w") as handle:
        json.dump({"command": command, "version": after[0], "settings": after[1], "status": status,
                   "report": report_digest, "inputs": inputs}, handle, indent=1, sort_keys=True)
        handle.write("\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
