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
    r"SDFHx\d_ASAP7_75t_R": ("D, SE, SI, CLK", "posedge CLK", "QN <= ~(SE ? SI : D);"),
    r"DFFHQNx\d_ASAP7_75t_R": ("D, CLK", "posedge CLK", "QN <= ~D;"),
    r"DFFASRHQNx1_ASAP7_75t_R": ("D, RESETN, SETN, CLK", "posedge CLK or negedge RESETN or negedge SETN",
                                 "QN <= !SETN ? 1'b0 : !RESETN ? 1'b1 : ~D;"),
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


def read_modules(path):
    """Ports, cell and partition instances of every module in a netlist."""
    with open(path) as source:
        stream = tokens(source.read())
    modules = {}
    for token in stream:
        if token != "module":
            continue
        module = {"name": next(stream), "file": path, "ports": {}, "instances": [], "assigns": []}
        modules[module["name"]] = module
        widths = {}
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
    return modules


def port_bit(module, bit):
    """The port, its direction and the place in a connection list of one bit of a module's port."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
    if name not in module["ports"]:
        return None
    kind, width = module["ports"][name]
    if width is None:
        return (name, kind, 0) if index is None else None
    high, low = width
    return name, kind, high - index if high >= low else index - high


def bit_name(module, port, place):
    width = module["ports"][port][1]
    if width is None:
        return port
    high, low = width
    return "%s[%d]" % (port, high - place if high >= low else high + place)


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
            inputs, events, update = flop[0]
            text.append("module %s (QN, %s);\n  output reg QN;\n  input %s;\n  always @(%s) %s\nendmodule\n"
                        % (master, inputs, inputs, events, update))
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
def driver_map(modules, name, cells):
    drivers = {}
    for master, instance, pins in modules[name]["instances"]:
        if master in modules:
            outputs = [port for port, (kind, _) in modules[master]["ports"].items() if kind == "output"]
        else:
            master = normal_vt(master)
            outputs = ["QN"] if re.match(r"^(SDFH|DFFHQN|DFFASRHQN)", master) else cells.get(master, [])
        for pin in outputs:
            for place, bit in enumerate(pins.get(pin, [])):
                drivers[bit] = (master, instance, pins, pin, place)
    for left, right in modules[name]["assigns"]:
        drivers[left] = ("assign", "assign", {"A": [right]}, None, 0)
    return drivers


def trace_chains(modules, top, cells):
    """Each chain back from scan_out[k] through QN and SI, through buffers and inverters, and across
    partition ports."""
    drivers = {}
    chains = {}
    _, width = modules[top]["ports"].get("scan_out", (None, None))
    indices = range(min(width), max(width) + 1) if width else []
    for index in indices:
        module = top
        bit = "scan_out[%d]" % index
        stack = []
        flops, inversions, start, seen = [], 0, None, set()
        while True:
            port = port_bit(modules[module], bit)
            if port and port[1] == "input":
                if not stack:
                    start = bit
                    break
                module, instance, pins = stack.pop()
                bit = pins[port[0]][port[2]]
                continue
            if module not in drivers:
                drivers[module] = driver_map(modules, module, cells)
            driver = drivers[module].get(bit)
            if driver is None:
                start = "nothing (%s)" % bit
                break
            master, instance, pins, pin, place = driver
            if master in modules:
                stack.append((module, instance, pins))
                module = master
                bit = bit_name(modules[master], pin, place)
                continue
            path = "/".join([entry[1] for entry in stack] + [instance])
            if master.startswith("SDFH"):
                if path in seen:
                    start = "a loop at " + path
                    break
                seen.add(path)
                flops.append((path, module, instance))
                inversions += 1
                bit = pins["SI"][0]
            elif re.match(r"^(BUF|HB|INV)", master) or master == "assign":
                inversions += master.startswith("INV")
                bit = pins["A"][0]
            else:
                start = "%s (%s)" % (path, master)
                break
        chains[index] = {"flops": flops, "inversions": inversions, "start": start}
    return chains


def all_scan_flops(modules, name, prefix=""):
    for master, instance, _ in modules[name]["instances"]:
        if master in modules:
            yield from all_scan_flops(modules, master, prefix + instance + "/")
        elif master.startswith("SDFH"):
            yield prefix + instance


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
    """Copy a netlist with the scan input of one flop on a net that nothing drives."""
    with open(netlist) as source:
        text = source.read()
    escaped = re.escape(flop) if re.fullmatch(r"\w+", flop) else re.escape("\\" + flop + " ")
    match = re.search(r"\s" + escaped + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.SI\((.*?)\)", ".SI(scan_cut)", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    text = re.sub(r"(\n wire )", r"\n wire scan_cut;\1", text, count=1)
    with open(path, "w") as out:
        out.write(text)


def write_netlist(design, path, threads):
    script = path[:-2] + "_write.tcl"
    with open(script, "w") as tcl:
        tcl.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(design), os.path.abspath(path)))
    if run(["openroad", "-no_splash", "-exit", "-threads", str(threads), script], path[:-2] + "_write.log"):
        sys.exit("FAIL openroad could not write the netlist of %s" % design)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("design", help="placed or routed database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--partition", action="append", default=[],
                        help="database or netlist of a partition that the design instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-link", action="store_true", help="cut chain 0 in its middle first")
    parser.add_argument("--length", type=int, action="append", default=[],
                        help="expected flops per chain, given once per chain or once for all")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # NETLISTS
    netlists = []
    for number, design in enumerate([args.design] + args.partition):
        if design.endswith(".odb"):
            netlist = os.path.join(args.out, "netlist_%d.v" % number)
            write_netlist(design, netlist, args.threads)
            design = netlist
        netlists.append(design)
    cells = kit_cells()
    modules = {}
    for netlist in netlists:
        modules.update(read_modules(netlist))
    used = {master for module in modules.values() for master, _, _ in module["instances"]}
    tops = [name for name, module in modules.items() if module["file"] == netlists[0] and name not in used]
    if len(tops) != 1:
        sys.exit("FAIL the design holds %d top modules, not one" % len(tops))
    top = modules[tops[0]]
    chains = trace_chains(modules, top["name"], cells)
    if not chains:
        sys.exit("FAIL %s has no scan_out port" % top["name"])

    # BROKEN LINK
    # The cut goes into a copy, after the trace, so the trace of the good netlist names the flop. A cut in
    # a partition breaks that chain in every instance of it.
    if args.cut_link and chains.get(0, {}).get("flops"):
        flops = chains[0]["flops"]
        path, module, instance = flops[len(flops) // 2]
        source = modules[module]["file"]
        cut = os.path.join(args.out, "cut_" + os.path.basename(source))
        cut_link(source, instance, cut)
        print("scan input of %s cut, %d flops from scan_out[0]" % (path, len(flops) // 2 + 1))
        netlists[netlists.index(source)] = cut
        modules.update(read_modules(cut))
        chains = trace_chains(modules, top["name"], cells)

    # STRUCTURE
    scan_flops = set(all_scan_flops(modules, top["name"]))
    on_chain = set()
    for index, chain in sorted(chains.items()):
        if chain["start"] != "scan_in[%d]" % index:
            failures.append("scan_out[%d] traces back to %s, not scan_in[%d]" % (index, chain["start"], index))
        for path, _, _ in chain["flops"]:
            if path in on_chain:
                failures.append("%s is on two chains" % path)
            on_chain.add(path)
    if len(chains) != CHAINS[args.level]:
        failures.append("%d chains, expected %d" % (len(chains), CHAINS[args.level]))
    if scan_flops - on_chain:
        failures.append("%d scan flops on no chain, first %s" % (len(scan_flops - on_chain), sorted(scan_flops - on_chain)[0]))
    expected = dict(enumerate(args.length * len(chains) if len(args.length) == 1 else args.length))
    if top["ports"].get("scan_in", (None, None))[1] != top["ports"].get("scan_out", (None, None))[1]:
        sys.exit("FAIL scan_in and scan_out of %s differ in width" % top["name"])

    # MODELS
    sources = []
    for number, netlist in enumerate(netlists):
        sources.append(os.path.join(args.out, "rvt_%d.v" % number))
        with open(netlist) as source, open(sources[-1], "w") as out:
            for line in source:
                out.write(re.sub(r"^( \w+_ASAP7_75t_)(L|SL) ", r"\1R ", line))
    masters = {normal_vt(master) for master in used if master not in modules}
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
    clocks = write_bench(top, cycles, bench)
    print("%s: %d modules, %d scan flops, clocks %s, %d shift cycles" % (
        top["name"], len(modules), len(scan_flops), " ".join(clocks), cycles))

    # BUILD AND SHIFT
    build = os.path.join(args.out, "obj")
    # The C++ is built without optimization, which halves the build and costs a second of run time.
    command = ["verilator", "--binary", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "lti_scan_tb", "-Mdir", build, bench, models] + sources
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
        if index in expected and length != expected[index]:
            problems.append("%d flops, expected %d" % (length, expected[index]))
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
