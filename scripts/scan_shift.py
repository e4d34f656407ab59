import argparse
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CHAINS = {"lane": 4, "index": 4, "top": 22}
PERIOD_NS = 10
SEEDS = (1, 2)

# Sequential cells get models of their own, because Verilator evaluates the kit's UDP flops in
# order within one edge, so a chain of them shifts through several flops per clock.
FLOP_MODELS = {
    r"SDFHx\d_ASAP7_75t_R": ("QN, D, SE, SI, CLK", "input D, SE, SI, CLK;", "QN <= ~(SE ? SI : D);"),
    r"DFFHQNx\d_ASAP7_75t_R": ("QN, D, CLK", "input D, CLK;", "QN <= ~D;"),
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# NETLIST
def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_bits(stream, token, widths):
    """One connection expression as a list of bit names, most significant first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                part, token = read_bits(stream, token, widths)
                bits.extend(part)
                continue
            token = next(stream)
        return bits, next(stream)
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]])
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        high = next(stream)
        token = next(stream)
        low = high
        if token == ":":
            low = next(stream)
            token = next(stream)
        step = -1 if int(high) >= int(low) else 1
        bits = ["%s[%d]" % (name, i) for i in range(int(high), int(low) + step, step)]
        return bits, next(stream)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)], token
    return [name], token


def read_netlist(path):
    """Ports and cell instances of the one module in a flat netlist."""
    with open(path) as source:
        stream = tokens(source.read())
    module = {"ports": {}, "instances": [], "assigns": []}
    widths = {}
    token = next(stream)
    while token != "module":
        token = next(stream)
    module["name"] = next(stream)
    while next(stream) != ";":
        pass
    for token in stream:
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            kind = token
            width = None
            token = next(stream)
            if token == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = (high, low)
                token = next(stream)
            while True:
                if width:
                    widths[token] = width
                if kind != "wire":
                    module["ports"][token] = (kind, width)
                token = next(stream)
                if token == ";":
                    break
                token = next(stream)
            continue
        if token == "assign":
            left, token = read_bits(stream, next(stream), widths)
            right, token = read_bits(stream, next(stream), widths)
            module["assigns"].extend(zip(left, right))
            continue
        master = token
        name = next(stream)
        pins = {}
        next(stream)
        token = next(stream)
        while token != ")":
            if token == ",":
                token = next(stream)
                continue
            pin = next(stream)
            next(stream)
            token = next(stream)
            bits = []
            if token != ")":
                bits, token = read_bits(stream, token, widths)
            pins[pin] = bits
            token = next(stream)
        next(stream)
        module["instances"].append((master, name, pins))
    return module


def kit_cells():
    """Cell name to its output pins, from the kit's combinational models."""
    cells = {}
    for file_name in CELL_MODELS:
        with open(os.path.join(KIT, "verilog", "stdcell", file_name)) as source:
            text = source.read()
        for body in re.findall(r"\bmodule\s+(\w+.*?)\bendmodule", text, re.S):
            name = body.split()[0].rstrip("(;")
            outputs = re.findall(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", body)
            cells[name] = [pin.strip() for group in outputs for pin in group.split(",")]
    return cells


def normal_vt(master):
    """The cells differ between thresholds in timing only, so every VT maps on the RVT model."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


# MODELS
def liberty_stub(master):
    """A macro with the ports of its Liberty view and no function, so its outputs float."""
    path = os.path.join(KIT, "lib", "NLDM", master + ".lib")
    if not os.path.exists(path):
        return None
    with open(path) as source:
        text = source.read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        start = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        end = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        types[name] = (start, end)
    ports = []
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        rest = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", rest).group(1)
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", rest) if match.group(1) == "bus" else None
        if match.group(1) == "pin" and re.match(r"\w+\[\d+\]", match.group(2)):
            continue
        width = "[%d:%d] " % (max(types[bus_type.group(1)]), min(types[bus_type.group(1)])) if bus_type else ""
        ports.append((direction, width, match.group(2)))
    names = ", ".join(name for _, _, name in ports)
    lines = ["module %s (%s);" % (master, names)]
    lines += ["  %s %s%s;" % (direction, width, name) for direction, width, name in ports]
    return "\n".join(lines + ["endmodule", ""])


def write_models(masters, cells, path):
    text = []
    missing = []
    for master in sorted(masters):
        if master in cells:
            continue
        flop = [model for pattern, model in FLOP_MODELS.items() if re.fullmatch(pattern, master)]
        if flop:
            ports, inputs, update = flop[0]
            text.append("module %s (%s);\n  output reg QN;\n  %s\n  always @(posedge CLK) %s\nendmodule\n"
                        % (master, ports, inputs, update))
            continue
        stub = liberty_stub(master)
        if stub:
            text.append(stub)
            continue
        missing.append(master)
    with open(path, "w") as out:
        out.write("\n".join(text))
    return missing


# STRUCTURAL TRACE
def trace_chains(module, cells):
    """Each chain back from scan_out[k] through QN and SI, and through buffers and inverters."""
    drivers = {}
    for master, name, pins in module["instances"]:
        master = normal_vt(master)
        outputs = ["QN"] if master.startswith(("SDFH", "DFFHQN")) else cells.get(master, [])
        for pin in outputs:
            for bit in pins.get(pin, []):
                drivers[bit] = (master, name, pins)
    for left, right in module["assigns"]:
        drivers[left] = ("assign", right, {"A": [right]})

    chains = {}
    for port, (kind, width) in module["ports"].items():
        if port != "scan_out":
            continue
        high, low = width or (0, 0)
        for index in range(min(high, low), max(high, low) + 1):
            bit = "scan_out[%d]" % index if width else "scan_out"
            flops, inversions, start, seen = [], 0, None, set()
            while True:
                if bit.startswith("scan_in["):
                    start = bit
                    break
                driver = drivers.get(bit)
                if driver is None:
                    start = "nothing (%s)" % bit
                    break
                master, name, pins = driver
                if master.startswith("SDFH"):
                    if name in seen:
                        start = "a loop at " + name
                        break
                    seen.add(name)
                    flops.append(name)
                    inversions += 1
                    bit = pins["SI"][0]
                elif re.match(r"^(BUF|HB|INV)", master) or master == "assign":
                    inversions += master.startswith("INV")
                    bit = pins["A"][0]
                else:
                    start = "%s (%s)" % (name, master)
                    break
            chains[index] = {"flops": flops, "inversions": inversions, "start": start}
    return chains


# TESTBENCH
def write_bench(module, cycles, path):
    lines = ["`timescale 1ns/10ps", "module lti_scan_tb;"]
    clocks = [port for port, (kind, _) in module["ports"].items() if kind == "input" and port.endswith("clk")]
    connections = []
    for port, (kind, width) in sorted(module["ports"].items()):
        size = "[%d:%d] " % width if width else ""
        if kind == "input":
            lines.append("  logic %s%s = '0;" % (size, port))
        else:
            lines.append("  wire %s%s;" % (size, port))
        connections.append(".%s(%s)" % (port, port))
    scan_width = abs(module["ports"]["scan_in"][1][0] - module["ports"]["scan_in"][1][1]) + 1
    lines += [
        "  localparam int CYCLES = %d;" % cycles,
        "  logic [%d:0] pattern [0:CYCLES-1];" % (scan_width - 1),
        "  integer cycle, result;",
        "  string pattern_file, result_file;",
        "",
        "  %s dut (%s);" % (module["name"], ", ".join(connections)),
        "",
        "  initial begin",
        "    void'($value$plusargs(\"pattern=%s\", pattern_file));",
        "    void'($value$plusargs(\"result=%s\", result_file));",
        "    $readmemb(pattern_file, pattern);",
        "    result = $fopen(result_file, \"w\");",
    ]
    for port in ("scan_en", "scan_mode"):
        if port in module["ports"]:
            lines.append("    %s = 1'b1;" % port)
    lines += [
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #%d;" % (PERIOD_NS // 2 - 1),
        "      $fwrite(result, \"%b\\n\", scan_out);",
        "      #1;",
    ]
    lines += ["      %s = 1'b1;" % clock for clock in clocks]
    lines.append("      #%d;" % (PERIOD_NS // 2))
    lines += ["      %s = 1'b0;" % clock for clock in clocks]
    lines += ["    end", "    $fclose(result);", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return clocks


# LINK CUT
def cut_link(netlist, flop, path):
    """Copy the netlist with the scan input of one flop on a net that nothing drives."""
    with open(netlist) as source:
        text = source.read()
    escaped = re.escape(flop) if re.fullmatch(r"\w+", flop) else re.escape("\\" + flop + " ")
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.SI\((.*?)\)", ".SI(scan_cut)", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    text = re.sub(r"(\n wire )", r"\n wire scan_cut;\1", text, count=1)
    with open(path, "w") as out:
        out.write(text)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("design", help="placed or routed database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-link", action="store_true", help="cut chain 0 in its middle first")
    parser.add_argument("--length", type=int, action="append", default=[],
                        help="expected flops per chain, given once per chain or once for all")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # NETLIST FROM THE DATABASE
    netlist = args.design
    if netlist.endswith(".odb"):
        netlist = os.path.join(args.out, "lti_%s.v" % args.level)
        script = os.path.join(args.out, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(args.design), os.path.abspath(netlist)))
        if run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), script],
               os.path.join(args.out, "write_netlist.log")):
            sys.exit("FAIL openroad could not write the netlist of %s" % args.design)

    cells = kit_cells()
    module = read_netlist(netlist)
    chains = trace_chains(module, cells)

    # BROKEN LINK
    # The cut goes into a copy, after the trace, so the trace of the good netlist names the flop.
    if args.cut_link:
        flops = chains[0]["flops"]
        victim = flops[len(flops) // 2]
        cut = os.path.join(args.out, "lti_%s_cut.v" % args.level)
        cut_link(netlist, victim, cut)
        print("scan input of %s cut, %d flops from scan_out[0]" % (victim, len(flops) // 2 + 1))
        netlist = cut
        module = read_netlist(netlist)
        chains = trace_chains(module, cells)

    # STRUCTURE
    scan_flops = {name for master, name, _ in module["instances"] if master.startswith("SDFH")}
    on_chain = set()
    for index, chain in sorted(chains.items()):
        if chain["start"] != "scan_in[%d]" % index:
            failures.append("scan_out[%d] traces back to %s, not scan_in[%d]" % (index, chain["start"], index))
        for flop in chain["flops"]:
            if flop in on_chain:
                failures.append("%s is on two chains" % flop)
            on_chain.add(flop)
    if len(chains) != CHAINS[args.level]:
        failures.append("%d chains, expected %d" % (len(chains), CHAINS[args.level]))
    if scan_flops - on_chain:
        failures.append("%d scan flops on no chain, first %s" % (len(scan_flops - on_chain), sorted(scan_flops - on_chain)[0]))
    if args.length:
        lengths = args.length * len(chains) if len(args.length) == 1 else args.length
        for index, length in enumerate(lengths):
            if index in chains and len(chains[index]["flops"]) != length:
                failures.append("scan_out[%d] has %d flops, expected %d" % (index, len(chains[index]["flops"]), length))

    # MODELS AND BENCH
    simple = os.path.join(args.out, "netlist_rvt.v")
    with open(netlist) as source, open(simple, "w") as out:
        for line in source:
            out.write(re.sub(r"^( \w+_ASAP7_75t_)(L|SL) ", r"\1R ", line))
    masters = {normal_vt(master) for master, _, _ in module["instances"]}
    models = os.path.join(args.out, "models.v")
    missing = write_models(masters, cells, models)
    if missing:
        failures.append("no simulation model for %s" % ", ".join(missing))

    # PATTERN
    longest = max([len(chain["flops"]) for chain in chains.values()] + [1])
    width = len(chains)
    pattern_length = longest + 256
    cycles = pattern_length + longest + 16
    generator = random.Random(7)
    stimulus = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    pattern_file = os.path.join(args.out, "pattern.mem")
    with open(pattern_file, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(stimulus[bit][cycle]) for bit in reversed(range(width))) + "\n")

    bench = os.path.join(args.out, "lti_scan_tb.sv")
    clocks = write_bench(module, cycles, bench)
    print("%s: %d cells, %d scan flops, clocks %s, %d shift cycles" % (
        module["name"], len(module["instances"]), len(scan_flops), " ".join(clocks), cycles))

    # BUILD AND SHIFT
    build = os.path.join(args.out, "obj")
    # The C++ is built without optimization, which halves the build and costs a second of run time.
    command = ["verilator", "--binary", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "lti_scan_tb", "-Mdir", build, bench, simple, models]
    for name in CELL_MODELS:
        command += ["-v", os.path.join(KIT, "verilog", "stdcell", name)]
    if run(command, os.path.join(args.out, "verilator.log")):
        print("FAIL Verilator could not build the netlist, see %s" % os.path.join(args.out, "verilator.log"))
        sys.exit(1)
    results = []
    for seed in SEEDS:
        result_file = os.path.join(args.out, "scan_out_seed%d.txt" % seed)
        status = run([os.path.join(build, "Vlti_scan_tb"), "+pattern=" + pattern_file,
                      "+result=" + result_file, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed],
                     os.path.join(args.out, "run_seed%d.log" % seed))
        if status:
            print("FAIL the simulation with seed %d stopped, see its log" % seed)
            sys.exit(1)
        with open(result_file) as source:
            results.append([line.strip() for line in source if line.strip()])

    # CHECK PER CHAIN
    # The flops start from a random state under each seed. The shifted pattern must come out the same under
    # both, because any difference means it depends on state that the shift did not set.
    prefix_differs = False
    for index, chain in sorted(chains.items()):
        sent = "".join(str(bit) for bit in stimulus[index][:pattern_length])
        inverted = sent.translate(str.maketrans("01", "10"))
        seen = ["".join(rows[cycle][width - 1 - index] for cycle in range(cycles)) for rows in results]
        length = len(chain["flops"])
        expected_inverted = chain["inversions"] % 2 == 1
        found = [(seen[0].find(sent), False), (seen[0].find(inverted), True)]
        found = sorted((shift, flag) for shift, flag in found if shift >= 0)
        shift, is_inverted = found[0] if found else (None, None)
        if seen[0][:length] != seen[1][:length]:
            prefix_differs = True
        problems = []
        window = slice(length, length + pattern_length)
        if seen[0][window] != seen[1][window]:
            problems.append("unknown: output differs between start states")
        if shift is None:
            problems.append("pattern not seen")
        elif shift != length:
            problems.append("shift %d cycles, structure %d flops" % (shift, length))
        elif is_inverted != expected_inverted:
            problems.append("polarity %s, expected %s" % ("inverted" if is_inverted else "true",
                                                         "inverted" if expected_inverted else "true"))
        if chain["start"] != "scan_in[%d]" % index:
            problems.append("broken chain")
        verdict = "PASS" if not problems else "FAIL " + ", ".join(problems)
        print("scan_out[%d]: %d flops, %d inversions (%s), shift %s cycles, %s" % (
            index, length, chain["inversions"], "inverted" if expected_inverted else "true",
            shift if shift is not None else "-", verdict))
        if problems:
            failures.append("scan_out[%d]: %s" % (index, ", ".join(problems)))
    if chains and not prefix_differs:
        failures.append("the two seeds gave the same start state, so unknown values would go unseen")

    for failure in failures:
        print("FAIL " + failure)
    print("scan_shift: %s" % ("pass" if not failures else "%d failures" % len(failures)))
    sys.exit(1 if failures else 0)


main()
