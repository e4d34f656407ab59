#!/usr/bin/env python3
"""Partition port budgets from the flat budget measurement, split evenly between the levels."""

import argparse
import math
import re
import sys

UNCERTAINTY_PS = 28

# Level, direction, measured group, SDC ports and the floorplan budget (ps)
GROUPS = [
    ("lane", "input", "cin_valid", "cin_valid", 550),
    ("lane", "input", "cin_data", "cin_data[*]", 550),
    ("lane", "input", "cin_last", "cin_last", 550),
    ("lane", "output", "cin_credit", "cin_credit", 470),
    ("lane", "input", "dsc_credit", "dsc_credit[*]", 580),
    ("lane", "output", "dsc_valid", "dsc_valid[*]", 500),
    ("lane", "output", "dsc_bank", "dsc_bank[*]", 500),
    ("lane", "output", "dsc_data", "dsc_data[*]", 500),
    ("lane", "input", "cfg_we", "cfg_we", 580),
    ("lane", "input", "cfg_addr", "cfg_addr[*]", 580),
    ("lane", "input", "cfg_wdata", "cfg_wdata[*]", 580),
    ("lane", "output", "sts_done", "sts_done", 500),
    ("lane", "output", "sts_error", "sts_error", 500),
    ("lane", "output", "sts_idle", "sts_idle", 500),
    ("lane", "input", "core_rst", "core_rst", 580),
    ("index", "input", "ins_valid", "ins_valid[*]", 520),
    ("index", "input", "ins_lane", "ins_lane[*]", 520),
    ("index", "input", "ins_data", "ins_data[*]", 520),
    ("index", "output", "ins_credit", "ins_credit[*]", 440),
    ("index", "input", "m_axis_tready", "m_axis_tready", 520),
    ("index", "output", "m_axis_tvalid", "m_axis_tvalid", 440),
    ("index", "output", "m_axis_tdata", "m_axis_tdata[*]", 440),
    ("index", "output", "m_axis_tlast", "m_axis_tlast", 440),
    ("index", "output", "sts_slot_free", "sts_slot_free[*]", 520),
    ("index", "output", "sts_drop", "sts_drop[*]", 520),
    ("index", "output", "sts_idle", "sts_idle", 520),
    ("index", "input", "core_rst", "core_rst", 600),
]

BUS_LINE = re.compile(
    r"^BUDGET (\w+) (\w+) (u_(?:lane\d|index)) (input|output) (\S+) (-?[\d.]+) ps \((\S+)\) room (-?[\d.]+) ps \((\S+)\)$")
PIN_LINE = re.compile(r"^USE (\w+) (\w+) (u_(?:lane\d|index)) (input|output) u_\w+/(\S+) (-?[\d.]+) room (-?[\d.]+)$")


def level_of(partition):
    return "index" if partition == "u_index" else "lane"


def read_logs(paths):
    """Bus figures from the BUDGET lines and pin figures from the USE lines, for every placement."""
    buses = {}
    pins = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip()
                if line.startswith("BUDGET") and " mean_clock " not in line:
                    match = BUS_LINE.match(line)
                    if not match:
                        sys.exit(f"rebudget: unparsed line in {path}: {line}")
                    mode, corner, partition, direction, group, use, use_pin, room, room_pin = match.groups()
                    key = (level_of(partition), direction, group)
                    buses.setdefault(key, []).append((partition, float(use), use_pin, float(room), room_pin))
                elif line.startswith("USE "):
                    match = PIN_LINE.match(line)
                    if not match:
                        sys.exit(f"rebudget: unparsed line in {path}: {line}")
                    mode, corner, partition, direction, pin, use, room = match.groups()
                    key = (level_of(partition), direction, pin)
                    pins.setdefault(key, []).append((partition, float(use), f"{partition}/{pin}", float(room),
                                                     f"{partition}/{pin}"))
                else:
                    continue
                if (mode, corner) != ("func", "SS"):
                    sys.exit(f"rebudget: {path} is not a mission-mode SS measurement: {line}")
    return buses, pins


def window(level, direction, name, measured):
    """The budgets that both the top's use and the partition's room allow, over every placement."""
    # A port that two sessions both measured (sts_idle and core_rst are on the lane and the index) counts
    # once a placement, at its worst.
    placements = {}
    for partition, use, use_at, room, room_at in measured:
        if partition in placements:
            _, kept_use, kept_use_at, kept_room, kept_room_at = placements[partition]
            if kept_use > use:
                use, use_at = kept_use, kept_use_at
            if kept_room < room:
                room, room_at = kept_room, kept_room_at
        placements[partition] = (partition, use, use_at, room, room_at)
    measured = list(placements.values())
    if len(measured) != (4 if level == "lane" else 1):
        sys.exit(f"rebudget: {level} {direction} {name} measured in {len(measured)} placements")
    use = max(measured, key=lambda item: item[1])
    room = min(measured, key=lambda item: item[3])
    # An output's use and room include the setup uncertainty, which the partition's SDC adds again.
    allowance = UNCERTAINTY_PS if direction == "output" else 0
    return use[1] - allowance, use[2], room[3] - allowance, room[4]


def middle(low, high):
    budget = int(math.floor((low + high) / 2 / 10) * 10)
    return budget if budget >= low else int(math.ceil(low))


def split(level, direction, group, ports, old, buses, pins):
    """One budget for the bus where it fits every placement, else one for each bit."""
    low, low_at, high, high_at = window(level, direction, group, buses[(level, direction, group)])
    if high >= low:
        targets = [(ports, low, low_at, high, high_at)]
    else:
        targets = []
        bits = sorted((key[2] for key in pins if key[:2] == (level, direction) and
                       re.fullmatch(re.escape(group) + r"\[\d+\]", key[2])),
                      key=lambda name: int(name.split("[")[1][:-1]))
        if not bits:
            sys.exit(f"rebudget: {level} {direction} {group}: no budget fits the bus and no pin figures are given")
        for bit in bits:
            bit_low, bit_low_at, bit_high, bit_high_at = window(level, direction, bit, pins[(level, direction, bit)])
            if bit_high < bit_low:
                sys.exit(f"rebudget: {level} {direction} {bit}: top use {bit_low:.1f} ps ({bit_low_at}) exceeds "
                         f"partition room {bit_high:.1f} ps ({bit_high_at})")
            targets.append((bit, bit_low, bit_low_at, bit_high, bit_high_at))
    rows = []
    for target, target_low, target_low_at, target_high, target_high_at in targets:
        budget = middle(target_low, target_high)
        rows.append({
            "level": level, "direction": direction, "group": group, "ports": target, "old": old, "new": budget,
            "use": target_low, "use_at": target_low_at, "room": target_high, "room_at": target_high_at,
            "top_before": old - target_low, "top_after": budget - target_low,
            "partition_before": target_high - old, "partition_after": target_high - budget,
        })
    return rows


def write_sdc(path, rows, source):
    lines = [
        f"# Generated by scripts/rebudget.py from {source}; make rebudget writes it again.",
        "# The flow, the closure, sign-off and hand-off read it after the mission SDC.",
        "",
        "# PORT BUDGETS FROM FLAT TIMING",
        "set outside [at_mean_arrival core_clk]",
    ]
    for row in rows:
        command = "set_input_delay" if row["direction"] == "input" else "set_output_delay"
        lines.append(f"{command} {{*}}$outside -max {row['new']} [get_ports {{{row['ports']}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


SDC_LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports \{(\S+)\}\]$")


def check(folder, buses, pins):
    """Each budget of the SDCs in the folder against the top's use and the partition's room, as measured now."""
    failed = 0
    print("CHECK level direction ports | budget (ps) | top use, partition room (ps) | top margin, partition margin")
    for level in ("lane", "index"):
        path = f"{folder}/lti_{level}_rebudget.sdc"
        budgets = 0
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("set_input_delay") and not line.startswith("set_output_delay"):
                    continue
                match = SDC_LINE.match(line)
                if not match:
                    sys.exit(f"rebudget: unparsed line in {path}: {line}")
                direction, budget, ports = match.group(1), int(match.group(2)), match.group(3)
                if ports.endswith("[*]") or "[" not in ports:
                    key, measured = (level, direction, ports.removesuffix("[*]")), buses
                else:
                    key, measured = (level, direction, ports), pins
                if key not in measured:
                    sys.exit(f"rebudget: {level} {direction} {ports} of {path} is not in the measurement")
                use, use_at, room, room_at = window(level, direction, ports, measured[key])
                top, partition = budget - use, room - budget
                verdict = "ok" if top >= 0 and partition >= 0 else "FAIL"
                failed += verdict == "FAIL"
                budgets += 1
                print(f"CHECK {level} {direction} {ports} | {budget} | {use:.1f} ({use_at}), {room:.1f} ({room_at}) | "
                      f"{top:.1f}, {partition:.1f} {verdict}")
        if not budgets:
            sys.exit(f"rebudget: no budgets in {path}")
    print(f"CHECK {failed} budgets outside the measured window")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="budget_slow.log of make flat-budget, one or more")
    parser.add_argument("--out", default="constraints", help="folder for lti_LEVEL_rebudget.sdc")
    parser.add_argument("--source", default=None, help="the run named in the generated files")
    parser.add_argument("--check", metavar="FOLDER", default=None,
                        help="write nothing: check the budgets of FOLDER/lti_LEVEL_rebudget.sdc against the logs")
    args = parser.parse_args()

    buses, pins = read_logs(args.logs)
    if args.check:
        sys.exit(check(args.check, buses, pins))
    rows = []
    for level, direction, group, ports, old in GROUPS:
        if (level, direction, group) not in buses:
            sys.exit(f"rebudget: {level} {direction} {group} is missing from {' '.join(args.logs)}")
        rows += split(level, direction, group, ports, old, buses, pins)

    print("REBUDGET level direction ports | floorplan new (ps) | top use, partition room (ps) | "
          "top margin before after | partition margin before after")
    for row in rows:
        print("REBUDGET {level} {direction} {ports} | {old} {new} | {use:.1f} ({use_at}), {room:.1f} ({room_at}) | "
              "{top_before:.1f} {top_after:.1f} | {partition_before:.1f} {partition_after:.1f}".format(**row))

    source = args.source or " ".join(args.logs)
    for level in ("lane", "index"):
        write_sdc(f"{args.out}/lti_{level}_rebudget.sdc", [row for row in rows if row["level"] == level], source)


if __name__ == "__main__":
    main()
