#!/usr/bin/env python3
"""Writes the record of a make signoff build from its logs, reports and sign-off runs."""

import argparse
import datetime
import json
import os
import re
import sys

LEVELS = ("lane", "index", "top")


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def last(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Missing(f"{path} has no line matching '{pattern}'")
    return found[-1]


def slack_lines(path):
    """The last worst slack and TNS lines of a log, as the tool printed them."""
    text = read(path)
    setup = last(r"^worst slack max (\S+)", text, path)
    hold = last(r"^worst slack min (\S+)", text, path)
    tns = last(r"^tns max (\S+)", text, path)
    return setup, tns, hold, [f"worst slack max {setup}", f"tns max {tns}", f"worst slack min {hold}"]


def overflow(path):
    text = read(path)
    line = last(r"^Total\s+\d+\s+\d+\s+\S+%\s+.*$", text, path)
    return line.split()[-1], [line.strip()]


def violations(path):
    text = read(path)
    count = last(r"Number of violations = (\d+)\.", text, path)
    return count, [f"[INFO DRT-0199]   Number of violations = {count}."]


def wall_times(path):
    """Minutes per step from the start and end lines of make signoff, and the last status of each."""
    steps = {}
    for line in read(path).splitlines():
        match = re.match(r"^(\S+) (start|end) (\S+)(?: status (\d+))?$", line)
        if not match:
            raise Missing(f"{path}: unparsed line '{line}'")
        moment = datetime.datetime.strptime(match.group(1), "%Y-%m-%dT%H:%M:%SZ")
        step = steps.setdefault(match.group(3), {"runs": [], "start": None})
        if match.group(2) == "start":
            step["start"] = moment
        elif step["start"] is not None:
            step["runs"].append(((moment - step["start"]).total_seconds() / 60, int(match.group(4))))
            step["start"] = None
    return steps


def unmet(report):
    """The items of a run that did not pass, as its report gives them."""
    lines = []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        items = [item for item in check["items"] if item["status"] != "pass"]
        lines += [f"{name} {check['status']}: {item['name']} {item['status']}: {item['text']}" for item in items]
        if not items:
            lines.append(f"{name} {check['status']}")
    return lines


def level_record(level, options, steps):
    base = os.path.join(options.build, "flow", f"lti_{level}", "logs", "asap7", f"lti_{level}", "base")
    close = os.path.join(options.build, "flow", f"lti_{level}", "logs", "asap7", f"lti_{level}", "close")
    rows = []
    quotes = []

    for stage, name in (("3_place", "placement"), ("4_cts", "clock tree")):
        path = os.path.join(base, f"report_{stage}.log")
        setup, tns, hold, lines = slack_lines(path)
        cells = last(r"^(cells \d+ flops \d+ slvt \S+ area \d+ um2)$", read(path), path)
        rows.append((name, setup, tns, hold, "", "", cells.split(" area ")[1].split()[0]))
        quotes.append((f"make {level}-report STAGE={stage}", lines + [cells]))

    grt = os.path.join(base, "5_1_grt.log")
    total, lines = overflow(grt)
    rows.append(("global route", "", "", "", total, "", ""))
    quotes.append(("5_1_grt.log", lines))

    count, lines = violations(os.path.join(base, "5_2_route.log"))
    rows.append(("detailed route", "", "", "", "", count, ""))
    quotes.append(("5_2_route.log", lines))

    setup, tns, hold, lines = slack_lines(os.path.join(close, "close_repair.log"))
    count, route_lines = violations(os.path.join(close, "5_2_route.log"))
    rows.append(("closure repair and route", setup, tns, hold, "", count, ""))
    quotes.append(("close/close_repair.log and close/5_2_route.log", lines + route_lines))

    # The release run is whole at every level, so its figures go in the table. The record run (the top's leaves
    # out drc) wrote runs/signoff.csv, with which the release run compares.
    recorded = "record" if level == "top" else "full"
    record_report = json.loads(read(os.path.join(options.signoff, f"lti_{level}.{recorded}", "report.json")))
    report = json.loads(read(os.path.join(options.signoff, f"lti_{level}.release", "report.json")))
    if not report.get("release") or report.get("not_run"):
        raise Missing(f"lti_{level}.release/report.json is not a whole release run")
    figures = report["figures"]
    needed = ("setup_slack_func_SS_ns", "hold_slack_ns", "drc_violations", "router_violations", "cell_area_um2",
              "utilisation_pct")
    absent = [name for name in needed if name not in figures]
    if absent:
        raise Missing(f"lti_{level}.release/report.json has no {', '.join(absent)}")
    rows.append(("sign-off, extracted", f"{figures['setup_slack_func_SS_ns'] * 1000:.1f}", "",
                 f"{figures['hold_slack_ns'] * 1000:.1f}", "", f"{figures['drc_violations']:.0f} (drc), "
                 f"{figures['router_violations']:.0f} (router)", f"{figures['cell_area_um2']:.0f}"))
    quotes.append((f"signoff run --record, build/signoff/lti_{level}.{recorded}",
                   [f"SIGNOFF {record_report['verdict']} lti_{level}"] + unmet(record_report)))
    quotes.append((f"signoff run --release, build/signoff/lti_{level}.release",
                   [f"SIGNOFF {report['verdict']} lti_{level}"] + unmet(report)))

    out = [f"lti_{level}", "-" * (len(level) + 4), ""]
    times = []
    for step in (f"{level}-cts", f"{level}-route", f"{level}-final", f"{level}-close", f"{level}-views",
                 f"signoff-{level}", f"release-{level}", "top-grt" if level == "top" else None):
        if step and step in steps and steps[step]["runs"]:
            # A resumed build's later runs of a finished step only check its stamps, so the longest run that
            # ended with status 0 is the one that did the work; runs that ended otherwise are counted beside it.
            runs = steps[step]["runs"]
            passed = [run for run in runs if run[1] == 0]
            failed = [run for run in runs if run[1] != 0]
            if not passed:
                minutes, status = max(runs)
                times.append(f"{step} {minutes:.0f} min (no run ended with status 0; the longest ended with {status})")
            else:
                minutes = max(passed)[0]
                note = ""
                if failed:
                    note = f" (and {len(failed)} run{'s' if len(failed) > 1 else ''} ended with status " + \
                        ", ".join(str(run[1]) for run in failed) + ")"
                times.append(f"{step} {minutes:.0f} min{note}")
    out += ["Wall time of each step, its longest run that ended with status 0: " + ", ".join(times) + ".", ""]
    out += [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([("Stage", "WNS (ps)", "TNS (ns)", "Hold (ps)", "Overflow", "DRC", "Area (um2)")]
                                + rows):
        out.append("   * - " + (row[0] or " "))
        out += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    out += ["", f"Utilization at sign-off is {figures['utilisation_pct']:.1f}%. The tool's own lines:", ""]
    for source, lines in quotes:
        out += [f"{source}::", ""] + [f"    {line}" for line in lines] + [""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        steps = wall_times(os.path.join(options.build, "flow", "wall_times.txt"))
        lines = ["Clean build", "===========", "",
                 f"Generated by scripts/build_record.py (make build-record) from the make signoff build of commit "
                 f"{options.commit}. Placement and tree slack are at SS with placement parasitics, the closure's "
                 "with the flow's extraction, and sign-off's with its own.", ""]
        for level in LEVELS:
            lines += level_record(level, options, steps)
    except Missing as error:
        print(f"RECORD FAIL {error}")
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"RECORD {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
