#!/usr/bin/env python3
"""Keeps a level's flow results in step with the content of their inputs, not their dates."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Stage, prefix of its results, the file that shows it finished, and the config sections that feed it
STAGES = [
    ("synth", "1_", "1_2_yosys.v", {"DESIGN", "PARTITIONS", "MACROS", "CORNERS", "SYNTHESIS"}),
    ("floorplan", "2_", "2_floorplan.odb", {"FLOORPLAN", "SCAN"}),
    ("place", "3_", "3_place.odb", {"PLACEMENT", "REPAIR"}),
    ("cts", "4_", "4_cts.odb", {"CLOCK TREE"}),
    ("route", "5_", "5_route.odb", {"ROUTING"}),
    ("final", "6_", "6_final.odb", {"REPORTS", "FINAL"}),
]
SYNTH_EXTRAS = ("clock_period.txt", "mem.json")
# The platform's final targets run from the report's log to the netlist, DEF and GDS, so an unchanged final
# stage is touched in that order, its log included; alphabetical order made every resumed build redo them.
FINAL_ORDER = ("6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc", "log:6_report.log", "6_final.def",
               "6_final.v", "6_final.spef", "6_1_merged.gds", "6_final.gds")


def config_sections(level):
    """Splits the level's config.mk into its capitalised sections."""
    sections = {}
    current = "DESIGN"
    path = os.path.join(ROOT, "flow", f"lti_{level}", "config.mk")
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"#\s+([A-Z][A-Z ]+)$", line.rstrip())
            if heading:
                current = heading.group(1).strip()
                continue
            if line.startswith("#") or not line.strip():
                continue
            known = {name for stage in STAGES for name in stage[3]}
            sections.setdefault(current if current in known else "DESIGN", []).append(line)
    return sections


def level_sources(level):
    """The RTL files that the level's top module reaches; at the top, a partition counts only by its ports."""
    files = {}
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        with open(path) as handle:
            text = handle.read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            files[name] = (path, set(re.findall(r"\b(\w+)\b", text)))
    reached = set()
    pending = [f"lti_{level}"]
    while pending:
        name = pending.pop()
        if name in reached or name not in files:
            continue
        reached.add(name)
        if level == "top" and name in ("lti_lane", "lti_index"):
            continue
        pending.extend(word for word in files[name][1] if word in files and word != name)
    paths = {files[name][0] for name in reached} | {os.path.join(ROOT, "rtl", "lti_pkg.sv")}
    return sorted(paths)


def stage_files(level, stage, lines):
    files = []
    for line in lines:
        for script in re.findall(r"\$\(LTI_SCRIPTS\)/([\w.]+)", line):
            files.append(os.path.join(ROOT, "flow", "scripts", script))
    if stage == "synth":
        files += level_sources(level)
        # The flow SDC sources the mission SDC and, at a partition, the port budgets from flat timing, so all count.
        for name in ("flow", "func", "rebudget"):
            path = os.path.join(ROOT, "constraints", f"lti_{level}_{name}.sdc")
            if name != "rebudget" or level != "top":
                files.append(path)
        if level == "top":
            # The partitions' views; the top's own views (make top-views) are its output, not an input.
            parts = ("index", "lane")
            for pattern in ("lti_{0}.lef", "lti_{0}_*.lib"):
                for part in parts:
                    files += sorted(glob.glob(os.path.join(ROOT, "build", "views", f"lti_{part}", pattern.format(part))))
    return files


def stage_hashes(level):
    sections = config_sections(level)
    chain = hashlib.sha256(" ".join(os.environ.get("LTI_DONT_USE", "").split()).encode()).hexdigest()
    hashes = {}
    for stage, _, _, names in STAGES:
        digest = hashlib.sha256(chain.encode())
        lines = [line for name in sorted(names) for line in sections.get(name, [])]
        digest.update("".join(lines).encode())
        for path in stage_files(level, stage, lines):
            digest.update(os.path.relpath(path, ROOT).encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
        chain = digest.hexdigest()
        hashes[stage] = chain
    return hashes


# The top's global route is a stage script of its own (make top-grt), run between the tree and the platform's
# route stage. Its results (5_1_*) are kept while the tree's stamp and both of its scripts are unchanged.
GRT_SCRIPTS = ("lti_top_global_route.tcl", "lti_top_guides.tcl")


def grt_key(hashes):
    digest = hashlib.sha256(hashes["route"].encode())
    for script in GRT_SCRIPTS:
        with open(os.path.join(ROOT, "flow", "scripts", script), "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def results_dir(level):
    return os.path.join(ROOT, "build", "flow", f"lti_{level}", "results", "asap7", f"lti_{level}", "base")


def touch_order(level, stage, outputs):
    """Paths of an unchanged stage's results in the order that the platform's targets make them."""
    folder = results_dir(level)
    if stage != "final":
        return [os.path.join(folder, name) for name in outputs]
    logs = os.path.join(ROOT, "build", "flow", f"lti_{level}", "logs", "asap7", f"lti_{level}", "base")
    ordered = [name for name in outputs if name not in FINAL_ORDER]
    for name in FINAL_ORDER:
        if name.startswith("log:"):
            path = os.path.join(logs, name[4:])
            if os.path.exists(path):
                ordered.append(path)
        elif name in outputs:
            ordered.append(name)
    return [name if os.path.isabs(name) else os.path.join(folder, name) for name in ordered]


def stage_outputs(folder, stage, prefix):
    """A stage's results in the order they are made. The clock period file feeds synthesis, so it comes first."""
    names = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
    if stage == "synth":
        names = [name for name in SYNTH_EXTRAS if os.path.exists(os.path.join(folder, name))] + names
    return names


def check(level):
    folder = results_dir(level)
    stamp_path = os.path.join(folder, ".lti_stamps.json")
    if not os.path.isdir(folder):
        return
    stamps = {}
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            stamps = json.load(handle)
    hashes = stage_hashes(level)

    # Results that still match their inputs are made newer than every source, in stage order
    valid = True
    moment = time.time()
    for stage, prefix, finished, _ in STAGES:
        outputs = stage_outputs(folder, stage, prefix)
        if valid and stamps.get(stage) == hashes[stage] and finished in outputs:
            for path in touch_order(level, stage, outputs):
                moment += 0.01
                os.utime(path, (moment, moment))
            print(f"flow_stamp: lti_{level} {stage} unchanged")
            continue
        kept = []
        if stage == "route" and valid and stamps.get("grt") == grt_key(hashes) and "5_1_grt.odb" in outputs:
            kept = [name for name in outputs if name.startswith("5_1_")]
            for name in kept:
                moment += 0.01
                os.utime(os.path.join(folder, name), (moment, moment))
            print(f"flow_stamp: lti_{level} global route unchanged")
        elif stage == "route":
            stamps.pop("grt", None)
        if valid and len(outputs) > len(kept):
            print(f"flow_stamp: lti_{level} {stage} and later stages are redone")
        valid = False
        stamps.pop(stage, None)
        for name in outputs:
            if name not in kept:
                os.remove(os.path.join(folder, name))
    with open(stamp_path, "w") as handle:
        json.dump(stamps, handle, indent=1)
    # The inputs' content as the run starts, which record compares with their content as it ends.
    with open(os.path.join(folder, ".lti_stamps_start.json"), "w") as handle:
        json.dump(hashes, handle, indent=1)


def record(level):
    folder = results_dir(level)
    if not os.path.isdir(folder):
        return
    hashes = stage_hashes(level)
    stamp_path = os.path.join(folder, ".lti_stamps.json")
    recorded = {}
    if os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            recorded = json.load(handle)

    # A stage is stamped only while every stage before it still matches, and only if its inputs are as they
    # were when the run started, so that a source edited during a long run never vouches for results made
    # from its older content (a stage script edited while the stage ran was once stamped with its new content).
    start = {}
    start_path = os.path.join(folder, ".lti_stamps_start.json")
    if os.path.exists(start_path):
        with open(start_path) as handle:
            start = json.load(handle)
    stamps = {}
    for stage, prefix, finished, _ in STAGES:
        if stage == "route" and stamps.get("cts") and recorded.get("grt") == grt_key(hashes) \
                and os.path.exists(os.path.join(folder, "5_1_grt.odb")):
            stamps["grt"] = recorded["grt"]
        if not os.path.exists(os.path.join(folder, finished)):
            break
        if stage in recorded and recorded[stage] != hashes[stage]:
            break
        if start and stage not in recorded and start.get(stage) != hashes[stage]:
            print(f"flow_stamp: lti_{level} {stage} not stamped, its inputs changed while it ran")
            break
        stamps[stage] = hashes[stage]
    with open(stamp_path, "w") as handle:
        json.dump(stamps, handle, indent=1)


def record_grt(level):
    """Stamps the global route stage script's results, if the tree below them is stamped and current."""
    folder = results_dir(level)
    stamp_path = os.path.join(folder, ".lti_stamps.json")
    hashes = stage_hashes(level)
    with open(stamp_path) as handle:
        stamps = json.load(handle)
    if stamps.get("cts") != hashes["cts"] or not os.path.exists(os.path.join(folder, "5_1_grt.odb")):
        print(f"flow_stamp: lti_{level} global route not stamped, its tree is not current")
        return 1
    stamps["grt"] = grt_key(hashes)
    with open(stamp_path, "w") as handle:
        json.dump(stamps, handle, indent=1)
    return 0


def grt_current(level):
    folder = results_dir(level)
    stamp_path = os.path.join(folder, ".lti_stamps.json")
    if not os.path.exists(stamp_path) or not os.path.exists(os.path.join(folder, "5_1_grt.odb")):
        return 1
    with open(stamp_path) as handle:
        stamps = json.load(handle)
    hashes = stage_hashes(level)
    current = stamps.get("cts") == hashes["cts"] and stamps.get("grt") == grt_key(hashes)
    return 0 if current else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record", "show", "record-grt", "grt-current"])
    parser.add_argument("level", choices=["lane", "index", "top"])
    options = parser.parse_args()
    if options.action == "check":
        check(options.level)
    elif options.action == "record":
        record(options.level)
    elif options.action == "record-grt":
        return record_grt(options.level)
    elif options.action == "grt-current":
        return grt_current(options.level)
    else:
        json.dump(stage_hashes(options.level), sys.stdout, indent=1)
        print()


if __name__ == "__main__":
    sys.exit(main())
