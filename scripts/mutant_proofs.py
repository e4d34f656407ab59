#!/usr/bin/env python3
"""Equivalence proofs for mutant survivors, each against the RTL, with a mutant that must fail."""
import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
NICE = ["choom", "-n", "1000", "--"]

# Each change is the mutant's own line and its replacement, which keeps the loop and sets the
# drawn copy alone. The module is renamed with a _mutant suffix.
ALIGNER_FILES = ["rtl/lti_pkg.sv", "rtl/lti_lz4_aligner.sv"]
QUEUE_FILES = ["rtl/lti_pkg.sv", "rtl/lti_xbar_station.sv", "rtl/lti_insert_queue.sv"]
DISPATCHER_FILES = ["rtl/lti_pkg.sv", "rtl/lti_dispatcher.sv"]
CRC_FILES = ["rtl/lti_pkg.sv", "rtl/lti_crc32c.sv"]
CRC_MASK = "masked[8*k +: 8] = (6'(k) + length >= 6'(MAX_TOKEN_BYTES)) ? data[8*k +: 8] : 8'd0;"
SLOT_DECREMENT = "          slot_count[lane] <= slot_count[lane] - 1'b1;"
SLOT_INCREMENT = "          slot_count[lane] <= slot_count[lane] + 1'b1;"

PROOFS = [
    {
        "name": "top29",
        "what": "lane 3 aligner, pick of window byte 12 for output byte 1 (lane 6, rotation 6) stuck at 1",
        "module": "lti_lz4_aligner",
        "files": ALIGNER_FILES,
        "old": "if (s2_match_rot[1] == 3'(r) && s2_kind[j] == LANE_MATCH1) begin",
        "new": "if ((b == 1 && j == 6 && r == 6) || (s2_match_rot[1] == 3'(r) && s2_kind[j] == LANE_MATCH1)) begin",
        "method": "equiv",
        "expect": True,
    },
    {
        "name": "top1",
        "what": "lane 3 aligner, match 0 test inverted for output byte 7 (lane 0, rotation 7), caught by errors",
        "module": "lti_lz4_aligner",
        "files": ALIGNER_FILES,
        "old": "if (s2_match_rot[0] == 3'(r) && s2_kind[j] == LANE_MATCH0) begin",
        "new": "if (s2_match_rot[0] == 3'(r) && ((b == 7 && j == 0 && r == 7) != (s2_kind[j] == LANE_MATCH0))) begin",
        "method": "equiv",
        "expect": False,
    },
    {
        "name": "top96",
        "what": "insert queue entry 1 loads on a push whatever valid_q[1] holds (bank 0, lane 0)",
        "module": "lti_insert_queue",
        "files": QUEUE_FILES,
        "old": "hold_load = push && !valid_q[i] && valid_below[i];",
        "new": "hold_load = push && (i == 1 ? 1'b1 : !valid_q[i]) && valid_below[i];",
        "method": "credit_loop",
        "expect": True,
    },
    {
        "name": "queue_head",
        "what": "insert queue entry 0 loads on a push whatever valid_q[0] holds",
        "module": "lti_insert_queue",
        "files": QUEUE_FILES,
        "old": "hold_load = push && !valid_q[i] && valid_below[i];",
        "new": "hold_load = push && (i == 0 ? 1'b1 : !valid_q[i]) && valid_below[i];",
        "method": "credit_loop",
        "expect": False,
    },
    {
        "name": "top19",
        "what": "dispatcher, bit 1 of lane 1's next slot count inverted whenever the count changes",
        "module": "lti_dispatcher",
        "files": DISPATCHER_FILES,
        "changes": [
            (SLOT_DECREMENT, "          slot_count[lane] <= (slot_count[lane] - 1'b1) ^ {lane == 1, 1'b0};"),
            (SLOT_INCREMENT, "          slot_count[lane] <= (slot_count[lane] + 1'b1) ^ {lane == 1, 1'b0};"),
        ],
        "method": "reachable",
        "harness": "tb/proofs/lti_dispatcher_proof.sv",
        "expect": True,
    },
    {
        "name": "slot_decrement",
        "what": "dispatcher, bit 1 of lane 3's next slot count inverted on a decrement alone, caught by registers and timestamps",
        "module": "lti_dispatcher",
        "files": DISPATCHER_FILES,
        "changes": [
            (SLOT_DECREMENT, "          slot_count[lane] <= (slot_count[lane] - 1'b1) ^ {lane == 3, 1'b0};"),
        ],
        "method": "reachable",
        "harness": "tb/proofs/lti_dispatcher_proof.sv",
        "expect": False,
    },
    {
        "name": "lane5",
        "what": "CRC length mask, bit 0 of k + length inverted for byte 31",
        "module": "lti_crc32c",
        "files": CRC_FILES,
        "old": CRC_MASK,
        "new": "masked[8*k +: 8] = (((6'(k) + length) ^ 6'(k == 31)) >= 6'(MAX_TOKEN_BYTES)) ? data[8*k +: 8] : 8'd0;",
        "method": "equiv",
        "expect": True,
    },
    {
        "name": "crc_last_byte",
        "what": "CRC length mask, bit 5 of k + length inverted for byte 31, caught by workload",
        "module": "lti_crc32c",
        "files": CRC_FILES,
        "old": CRC_MASK,
        "new": "masked[8*k +: 8] = (((6'(k) + length) ^ (k == 31 ? 6'd32 : 6'd0)) >= 6'(MAX_TOKEN_BYTES)) ? data[8*k +: 8] : 8'd0;",
        "method": "equiv",
        "expect": False,
    },
]


def write_mutant(proof, folder):
    source_path = os.path.join(ROOT, f"rtl/{proof['module']}.sv")
    with open(source_path) as handle:
        source = handle.read()
    changes = list(proof.get("changes", [(proof.get("old"), proof.get("new"))]))
    header = f"module {proof['module']}"
    changes.append((header, f"module {proof['module']}_mutant"))
    mutant = source
    for old, new in changes:
        if source.count(old) != 1:
            raise SystemExit(f"{proof['name']}: '{old.strip()}' is not found exactly once in {source_path}")
        mutant = mutant.replace(old, new)
    path = os.path.join(folder, f"{proof['module']}_mutant.sv")
    with open(path, "w") as handle:
        handle.write(mutant)
    return path


def run(command, folder, log_name, timeout):
    log_path = os.path.join(folder, log_name)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(NICE + command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, log_path
    return result.returncode, log_path


def equiv(proof, folder, mutant_path):
    # Registers are matched by name, and every match is proven by induction over two cycles. The
    # first cycle's registers are free, so the proof holds from any state after the first edge.
    files = " ".join(os.path.join(ROOT, name) for name in proof["files"])
    pkg = os.path.join(ROOT, "rtl/lti_pkg.sv")
    module = proof["module"]
    script = "\n".join([
        f"read_slang --top {module} --single-unit --ignore-timing --ignore-assertions -I{ROOT}/rtl {files}",
        f"read_slang --top {module}_mutant --single-unit --ignore-timing --ignore-assertions -I{ROOT}/rtl {pkg} {mutant_path}",
        "proc",
        "memory",
        "opt_clean",
        f"rename {module} gold",
        f"rename {module}_mutant gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status -assert",
    ])
    with open(os.path.join(folder, "proof.ys"), "w") as handle:
        handle.write(script + "\n")
    code, log_path = run(["yosys", "-q", "-l", "proof.log", "-s", "proof.ys"], folder, "yosys.out", 1800)
    if code is None:
        return None, log_path
    with open(os.path.join(folder, "proof.log")) as handle:
        text = handle.read()
    if code == 0 and "Equivalence successfully proven!" in text:
        return True, os.path.join(folder, "proof.log")
    if "unproven $equiv cells" in text and "Found 0 unproven" not in text:
        return False, os.path.join(folder, "proof.log")
    return None, os.path.join(folder, "proof.log")


def credit_loop(proof, folder, mutant_path):
    harness = os.path.join(ROOT, "tb/proofs/lti_queue_credit_proof.sv")
    sources = [os.path.join(ROOT, name) for name in proof["files"]] + [mutant_path, harness]
    names = " ".join(os.path.basename(path) for path in sources)
    config = "\n".join([
        "[options]",
        "mode prove",
        "depth 24",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang --top lti_queue_credit_proof --single-unit {names}",
        "chformal -remove c:u_station.*",
        "prep -top lti_queue_credit_proof",
        "memory",
        "opt_clean",
        "setundef -zero -init",
        "",
        "[files]",
    ] + sources)
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(config + "\n")
    code, log_path = run(["sby", "-f", "proof.sby"], folder, "sby.out", 1800)
    if code is None:
        return None, log_path
    with open(log_path) as handle:
        text = handle.read()
    if code == 0 and "DONE (PASS" in text:
        return True, log_path
    if "DONE (FAIL" in text:
        return False, log_path
    return None, log_path


def reachable(proof, folder, mutant_path):
    # Outputs of the RTL and the mutant are compared from a reset under free inputs, and IC3 (ABC's
    # pdr) finds the invariant. A state that only the mutant's count encodes differently is then
    # proven without a hand-written relation between the two counts.
    harness = os.path.join(ROOT, proof["harness"])
    sources = [os.path.join(ROOT, name) for name in proof["files"]] + [mutant_path, harness]
    names = " ".join(os.path.basename(path) for path in sources)
    top = os.path.splitext(os.path.basename(harness))[0]
    config = "\n".join([
        "[options]",
        "mode prove",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --top {top} --single-unit {names}",
        f"prep -top {top}",
        "setundef -zero -init",
        "",
        "[files]",
    ] + sources)
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(config + "\n")
    code, log_path = run(["sby", "-f", "proof.sby"], folder, "sby.out", 600)
    if code is None:
        return None, log_path
    with open(log_path) as handle:
        text = handle.read()
    if code == 0 and "DONE (PASS" in text:
        return True, log_path
    if "DONE (FAIL" in text and "failed assertion" in text:
        return False, log_path
    return None, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/proofs"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    missing = 0
    for proof in PROOFS:
        if options.names and proof["name"] not in options.names:
            continue
        folder = os.path.join(os.path.abspath(options.out), proof["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        mutant_path = write_mutant(proof, folder)
        method = {"equiv": equiv, "credit_loop": credit_loop, "reachable": reachable}[proof["method"]]
        result, log_path = method(proof, folder, mutant_path)
        # An induction that leaves a cell unproven does not show a difference, so the equivalence
        # method reports it as not proven. The credit loop's base case gives a counterexample.
        refused = "not proven" if proof["method"] == "equiv" else "counterexample"
        verdict = {True: "equivalent", False: refused, None: "undecided"}[result]
        wanted = "equivalent" if proof["expect"] else "not proven equivalent"
        status = "PASS" if result == proof["expect"] else "FAIL"
        if status == "FAIL":
            missing += 1
        print(f"{status} {proof['name']}: {verdict} (must be {wanted}), {proof['what']}; {os.path.relpath(log_path, ROOT)}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
