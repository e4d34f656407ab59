#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# UNITS
# Each row lists instance paths below the level's top module and how many instances each must match.
# The empty path is the level's own logic. A module that no row names (a macro wrapper) is counted in its
# parent's row, and its macro on a line of its own.
UNITS = {
    "lane": [
        ("Fill", [("u_front.u_fill", 1)]),
        ("Parser", [("u_front.u_parser", 1)]),
        ("Checker", [("u_front.u_checker", 1)]),
        ("Planner", [("u_front.u_planner", 1)]),
        ("Output aligner", [("u_front.u_aligner", 1)]),
        ("Front (history ports)", [("u_front", 1)]),
        ("Tokenizer", [("u_tokenizer", 1)]),
        ("Timestamp recognizers", [("u_tokenizer.g_recognizer[[]?[]].u_timestamp", 8)]),
        ("Token aligners", [("u_tokenizer.u_align?", 2)]),
        ("CRC units", [("u_crc?", 2)]),
        ("Descriptor buffers", [("u_dsc_buffer", 1)]),
        ("Lane ports and configuration", [("", 1)]),
    ],
    "index": [
        ("Insert queues", [("g_bank[[]?[]].u_bank.g_queue[[]?[]].u_queue", 32)]),
        ("Bank Bloom and posting logic", [("g_bank[[]?[]].u_bank", 8)]),
        ("Page pools", [("g_bank[[]?[]].u_bank.u_pool", 8)]),
        ("Emitter", [("u_emitter", 1)]),
        ("Slot logic and ports", [("", 1)]),
    ],
    "top": [
        ("Input skid", [("u_input_skid", 1)]),
        ("Dispatcher", [("u_dispatcher", 1)]),
        ("Crossbar stations (staging and arbiters)", [("u_station?", 8)]),
        ("Register port, reg_clk side", [("u_reg_port", 1)]),
        ("Registers (CSR), core side", [("u_csr", 1)]),
        ("Output skid", [("u_output_skid", 1)]),
        ("Synchronizers", [("u_*_reset_*sync", 3), ("u_csr.u_request_sync", 1), ("u_reg_port.u_done_sync", 1)]),
        ("Top ports and partition wiring", [("", 1)]),
    ],
}
MACROS = {"lane": 4, "index": 16, "top": 0}
BLACK_BOXES = {"lane": 0, "index": 0, "top": 5}
LIBRARY = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
LATCH = re.compile(r"^D[HL]L")
MACRO = re.compile(r"^fake")


def synthesize(level, out, slang_args):
    """Runs scripts/unit_sizes.tcl in the level's flow environment, with the flow's dont-use list."""
    work = os.path.join(out, f"lti_{level}")
    log = os.path.join(out, f"lti_{level}.log")
    reports = os.path.join(work, "reports", "asap7", f"lti_{level}", "base")
    for name in ("unit_stat.json", "unit_stat.txt"):
        if os.path.exists(os.path.join(reports, name)):
            os.remove(os.path.join(reports, name))
    command = ["make", "-j1", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={ROOT}/flow/lti_{level}/config.mk", f"WORK_HOME={work}",
               f"DONT_USE_CELLS={os.environ['LTI_DONT_USE']}", f"SYNTH_SLANG_ARGS={slang_args}",
               "yosys-dependencies", "run-yosys", f"RUN_YOSYS_ARGS=-c {ROOT}/scripts/unit_sizes.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, log, reports


def read_stat(path):
    with open(path) as handle:
        text = handle.read()
    return json.loads(text[text.index("\n{") + 1:])["modules"]


def instance_path(module, level):
    """The slang module name carries its instance path after a dollar sign."""
    name = module.lstrip("\\")
    if "$" not in name:
        return "" if name == f"lti_{level}" else None
    path = name.split("$", 1)[1]
    prefix = f"lti_{level}."
    return path[len(prefix):] if path.startswith(prefix) else None


def unit_table(level, modules):
    rows = UNITS[level]
    totals = {label: {"instances": 0, "cells": 0, "flops": 0, "latches": 0} for label, _ in rows}
    extra = {"macros": 0, "black_boxes": 0}
    matched = {(label, pattern): 0 for label, patterns in rows for pattern, _ in patterns}
    owners = {}
    missing = []
    for module, figures in modules.items():
        path = instance_path(module, level)
        if path is None:
            continue
        for label, patterns in rows:
            for pattern, _ in patterns:
                if fnmatch.fnmatchcase(path, pattern):
                    owners[path] = label
                    matched[(label, pattern)] += 1
                    break
            if path in owners:
                break

    def owner(path):
        while path not in owners:
            path = path.rsplit(".", 1)[0] if "." in path else ""
        return owners[path]

    for module, figures in modules.items():
        path = instance_path(module, level)
        if path is None:
            continue
        label = owner(path)
        if owners.get(path) == label:
            totals[label]["instances"] += 1
        for cell, count in figures["num_cells_by_type"].items():
            if "$" in cell:
                continue
            if MACRO.match(cell):
                extra["macros"] += count
            elif not LIBRARY.search(cell):
                extra["black_boxes"] += count
            else:
                totals[label]["cells"] += count
                totals[label]["flops"] += count if FLOP.match(cell) else 0
                totals[label]["latches"] += count if LATCH.match(cell) else 0
    for label, patterns in rows:
        for pattern, expected in patterns:
            if matched[(label, pattern)] != expected:
                missing.append(f"{label}: {pattern or 'lti_' + level} matches {matched[(label, pattern)]} "
                               f"instances, expected {expected}")
    if extra["macros"] != MACROS[level]:
        missing.append(f"{extra['macros']} macros, expected {MACROS[level]}")
    if extra["black_boxes"] != BLACK_BOXES[level]:
        missing.append(f"{extra['black_boxes']} black boxes, expected {BLACK_BOXES[level]}")
    return totals, extra, missing, owner


def flow_netlist_counts(path, owner):
    """Cells and flops of the flow's flat netlist, counted as its instance lines. A flop keeps its
    register's hierarchical name through flattening, so it is given to the unit of that path."""
    cells = 0
    flops = {}
    instance = re.compile(r"^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($")
    with open(path) as handle:
        for line in handle:
            found = instance.match(line)
            if not found:
                continue
            cells += 1
            if FLOP.match(found.group(1)):
                parts = found.group(2).split("$")[0].split(".")
                label = owner(".".join(parts[:-1]))
                flops[label] = flops.get(label, 0) + 1
    return cells, flops


def format_level(level, totals, extra, reference):
    level_cells = sum(row["cells"] for row in totals.values())
    level_flops = sum(row["flops"] for row in totals.values())
    flat = reference[1] if reference else {}
    lines = [f"lti_{level}", f"  {'Unit':44} {'Inst':>5} {'Cells':>8} {'Share':>6} {'Flops':>7} {'Flat':>7}"]
    for label, row in totals.items():
        share = 100.0 * row["cells"] / level_cells if level_cells else 0.0
        flat_flops = f"{flat.get(label, 0):,}" if reference else "-"
        lines.append(f"  {label:44} {row['instances']:>5} {row['cells']:>8,} {share:>5.1f}% {row['flops']:>7,} "
                     f"{flat_flops:>7}")
    lines.append(f"  {'Standard cells':44} {'':>5} {level_cells:>8,} {'':>6} {level_flops:>7,}")
    if extra["macros"]:
        lines.append(f"  {'Macros':44} {'':>5} {extra['macros']:>8,}")
    if extra["black_boxes"]:
        lines.append(f"  {'Black boxes (partitions)':44} {'':>5} {extra['black_boxes']:>8,}")
    total = level_cells + extra["macros"] + extra["black_boxes"]
    lines.append(f"  {'Total as the flow counts':44} {'':>5} {total:>8,}")
    latches = sum(row["latches"] for row in totals.values())
    if latches:
        lines.append(f"  latches: {latches}")
    if reference:
        cells = reference[0]
        flat_total = sum(flat.values())
        lines.append(f"  flow synthesis (flat): {cells:,} cells and {flat_total:,} flops, so the hierarchy gives "
                     f"{total - cells:+,} cells ({100.0 * (total - cells) / cells:+.1f}%) and {level_flops - flat_total:+,} flops")
    return lines


def rst_table(level, totals, extra, reference):
    level_cells = sum(row["cells"] for row in totals.values())
    flat = reference[1] if reference else {}
    lines = [f".. list-table:: lti_{level}, hierarchy kept", "   :header-rows: 1", "",
             "   * - Unit", "     - Instances", "     - Cells", "     - Flops", "     - Flops, flat"]
    for label, row in totals.items():
        lines += [f"   * - {label}", f"     - {row['instances']}", f"     - {row['cells']:,}",
                  f"     - {row['flops']:,}", f"     - {flat.get(label, 0):,}" if reference else "     -"]
    lines += ["   * - Standard cells", "     -", f"     - {level_cells:,}",
              f"     - {sum(row['flops'] for row in totals.values()):,}",
              f"     - {sum(flat.values()):,}" if reference else "     -"]
    if extra["macros"]:
        lines += ["   * - Macros", "     -", f"     - {extra['macros']}", "     -", "     -"]
    if extra["black_boxes"]:
        lines += ["   * - Black boxes (partitions)", "     -", f"     - {extra['black_boxes']}", "     -", "     -"]
    total = level_cells + extra["macros"] + extra["black_boxes"]
    lines += ["   * - Total as the flow counts", "     -", f"     - {total:,}", "     -", "     -"]
    if reference:
        lines += ["   * - Flow synthesis, flat", "     -", f"     - {reference[0]:,}", "     -", "     -"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=["lane", "index", "top"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_sizes"))
    parser.add_argument("--flow-build", default=os.path.join(ROOT, "build", "flow"),
                        help="folder of the flow's levels, whose 1_2_yosys.v the totals are compared with")
    parser.add_argument("--slang-args", default="", help="extra read_slang arguments")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    if not os.environ.get("LTI_DONT_USE"):
        sys.exit("unit_sizes: LTI_DONT_USE must hold the flow's dont-use list (make unit-sizes sets it)")
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = dict(zip(options.levels, pool.map(lambda level: synthesize(level, out, options.slang_args),
                                                 options.levels)))

    failed = False
    report = []
    tables = []
    for level in options.levels:
        status, log, reports = runs[level]
        stat_path = os.path.join(reports, "unit_stat.json")
        if status != 0 or not os.path.exists(stat_path):
            report.append(f"FAIL lti_{level}: synthesis stopped, see {log}")
            failed = True
            continue
        totals, extra, missing, owner = unit_table(level, read_stat(stat_path))
        netlist = os.path.join(options.flow_build, f"lti_{level}", "results", "asap7", f"lti_{level}", "base", "1_2_yosys.v")
        reference = flow_netlist_counts(netlist, owner) if os.path.exists(netlist) else None
        report += format_level(level, totals, extra, reference)
        if reference is None:
            report.append(f"  no flow netlist at {netlist}, so no comparison")
        for item in missing:
            report.append(f"FAIL lti_{level}: {item}")
            failed = True
        report.append("")
        tables += rst_table(level, totals, extra, reference) + [""]

    print("\n".join(report))
    with open(os.path.join(out, "unit_sizes.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(out, "unit_sizes.rst"), "w") as handle:
        handle.write("\n".join(tables))
    if failed:
        sys.exit(1)
    print("unit_sizes: every expected unit found")


if __name__ == "__main__":
    main()
