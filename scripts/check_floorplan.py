import os
import re
import sys

import odb

# FLOORPLAN TARGETS
# Utilization counts placed cells and macros over the core, taps and end caps aside.
# It may sit 2 points under the target and 8 over, which covers port buffers and early repair.
TARGETS = {
    "lane": {
        "utilization": 0.54,
        "top_layer": "M5",
        "supply_layer": "M5",
        "macros": {"fakeregfile_128x64": 4},
        "keep_out": (2.16, 1.08),
        "north_band": 70.0,
        "pins": [
            (r"^cin_", "north"),
            (r"^(core_clk|core_rst|dsc_|cfg_|sts_|scan_)", "south"),
        ],
        "scan_chains": 4,
    },
    "index": {
        "utilization": 0.52,
        "top_layer": "M6",
        "supply_layer": "M6",
        "macros": {"fakeram_256x64": 8, "fakeregfile_64x64": 8},
        "keep_out": (2.16, 1.08),
        "pins": [
            (r"^(ins_|core_clk|core_rst|sts_|scan_)", "north"),
            (r"^m_axis_", "south"),
        ],
        "scan_chains": 4,
    },
}
# The top holds the partitions, so it is held to its outline, lane row and channels instead.
TOP = {
    "ratio": (1.55, 1.65),
    "top_layer": "M7",
    "keep_out": (1.08, 1.08),
    "lanes": {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MY", "u_lane3": "MY"},
    "channel": 10.0,
    "pins": [
        (r"^(s_axis_|core_clk$)", "north"),
        (r"^m_axis_", "south"),
        (r"^(csr_|reg_|core_rst_n$|scan_)", "west"),
    ],
    # Ports 0 to 19 pass through the partitions' chains, and 20 and 21 carry the top's own.
    "partition_chains": [("u_lane%d" % (port // 4), port % 4) for port in range(16)] + [("u_index", port) for port in range(4)],
    "own_chains": {20: "core_clk", 21: "reg_clk"},
}
SLVT_LIMIT = float(os.environ.get("LTI_SLVT_LIMIT", "0.28"))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def driver_of(net):
    """The flop, partition pin or input port that drives a net, looking back through buffers and inverters."""
    while net is not None:
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term
        source = None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                return inst
            if inst.getMaster().isBlock():
                return iterm
            if re.match(r"^(BUF|INV|HB)", master):
                for other in inst.getITerms():
                    if other.isInputSignal():
                        source = other.getNet()
        net = source
    return None


def trace_chain(end):
    """Follow a chain back from a scan output port; return its flops, their clock nets and its start."""
    flops = []
    clocks = set()
    seen = set()
    node = driver_of(end.getNet())
    while isinstance(node, odb.dbInst):
        if node.getName() in seen:
            return flops, clocks, "a loop at " + node.getName()
        seen.add(node.getName())
        flops.append(node)
        # After the tree each flop hangs on a leaf net, so the chain's clock is the port that the leaf comes from
        clock = node.findITerm("CLK").getNet()
        root = driver_of(clock) if clock else None
        clocks.add(root.getName() if root is not None else "none")
        node = driver_of(node.findITerm("SI").getNet())
    if isinstance(node, odb.dbITerm):
        start = "%s/%s" % (node.getInst().getName(), node.getMTerm().getName())
    else:
        start = node.getName() if node is not None else "nothing"
    return flops, clocks, start


def slvt_share(block, failures):
    """Share of standard cells in SLVT, fill, taps and end caps aside; at most 28% at every level."""
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    print("SLVT %d of %d cells, %.1f%%" % (slvt, cells, 100 * share))
    if share > SLVT_LIMIT:
        failures.append("SLVT share %.1f%%, at most %.0f%%" % (100 * share, 100 * SLVT_LIMIT))


def check_top(block, flow, failures):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # OUTLINE AND SETTINGS
    ratio = die.dx() / die.dy()
    if not TOP["ratio"][0] <= ratio <= TOP["ratio"][1]:
        failures.append("outline %.1f x %.1f um is %.2f:1, not about 1.6:1" % (die.dx() / micron, die.dy() / micron, ratio))
    if flow.get("MAX_ROUTING_LAYER") != TOP["top_layer"]:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (flow.get("MAX_ROUTING_LAYER"), TOP["top_layer"]))
    halo = (float(flow.get("MACRO_ROWS_HALO_X", "0")), float(flow.get("MACRO_ROWS_HALO_Y", "0")))
    if halo != TOP["keep_out"]:
        failures.append("partition keep-out is %s x %s um, not %s x %s um" % (*halo, *TOP["keep_out"]))

    # LANE ROW
    lanes = {}
    index = None
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "lti_lane":
            lanes[inst.getName()] = inst
        elif master == "lti_index":
            index = inst
    if sorted(lanes) != sorted(TOP["lanes"]) or index is None:
        failures.append("partitions %s and index %s, expected %s and u_index" % (
            sorted(lanes), index and index.getName(), sorted(TOP["lanes"])))
        return
    for name, wanted in TOP["lanes"].items():
        inst = lanes[name]
        if inst.getOrient() != wanted:
            failures.append("%s is %s, not %s" % (name, inst.getOrient(), wanted))
        if not inst.isFixed():
            failures.append("%s is not fixed" % name)
    row = [lanes[name].getBBox() for name in TOP["lanes"]]
    if len({box.yMin() for box in row}) != 1:
        failures.append("the lanes are not in one row")
    for west, east in zip(row, row[1:]):
        channel = (east.xMin() - west.xMax()) / micron
        if not 0 < channel <= TOP["channel"]:
            failures.append("channel of %.2f um between lanes at x = %.1f um" % (channel, west.xMax() / micron))
    index_box = index.getBBox()
    if not index.isFixed():
        failures.append("u_index is not fixed")
    if index_box.yMax() >= min(box.yMin() for box in row):
        failures.append("u_index is not south of the lanes")
    if (index_box.yMin() - core.yMin()) / micron > 10.0:
        failures.append("u_index is %.1f um above the core's south edge" % ((index_box.yMin() - core.yMin()) / micron))
    if (core.yMax() - row[0].yMax()) / micron > 10.0:
        failures.append("the lanes are %.1f um below the core's north edge" % ((core.yMax() - row[0].yMax()) / micron))

    # PINS
    top_index = LAYERS.index(TOP["top_layer"])
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > top_index:
                    failures.append("pin %s on %s, above %s" % (name, layer, TOP["top_layer"]))
                for pattern, side in TOP["pins"]:
                    if re.search(pattern, name):
                        if edge_of(box, die) != side:
                            failures.append("%s on the %s edge, not %s" % (name, edge_of(box, die), side))
                        break
                else:
                    failures.append("pin %s has no side in the floorplan" % name)
    # SCAN CHAINS
    # A partition's chain must reach its own pair of top ports, and the top's chains must keep one clock
    # net each and hold every scan flop of the top. Synchronizer flops have an asynchronous reset and no scan.
    ports = {term.getName(): term for term in block.getBTerms()}
    for port, (name, chain) in enumerate(TOP["partition_chains"]):
        inst = block.findInst(name)
        flops, clocks, start = trace_chain(ports["scan_out[%d]" % port])
        if flops or start != "%s/scan_out[%d]" % (name, chain):
            failures.append("scan_out[%d] reaches %s through %d top flops, not %s/scan_out[%d]" % (
                port, start, len(flops), name, chain))
        scan_in = inst.findITerm("scan_in[%d]" % chain) if inst else None
        source = driver_of(scan_in.getNet()) if scan_in else None
        if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_in[%d]" % port:
            failures.append("%s/scan_in[%d] is not fed from scan_in[%d]" % (name, chain, port))
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^DFFH", inst.getMaster().getName())]
    if plain_flops:
        failures.append("%d flops without scan, first %s" % (len(plain_flops), plain_flops[0].getName()))
    on_chain = set()
    for port, clock in TOP["own_chains"].items():
        flops, clocks, start = trace_chain(ports["scan_out[%d]" % port])
        on_chain.update(inst.getName() for inst in flops)
        if start != "scan_in[%d]" % port:
            failures.append("chain to scan_out[%d] starts at %s" % (port, start))
        if clocks != {clock}:
            failures.append("chain to scan_out[%d] is on clock nets %s, not %s" % (port, sorted(clocks), clock))
        print("scan_out[%d]: %d flops, clock %s, from %s" % (port, len(flops), ",".join(sorted(clocks)), start))
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        failures.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    print("top: die %.2f x %.2f um (%.2f:1), lanes %s" % (
        die.dx() / micron, die.dy() / micron, ratio, " ".join(lanes[n].getOrient() for n in TOP["lanes"])))


def main():
    level, odb_path = sys.argv[1], sys.argv[2]
    config_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join("flow", "lti_" + level, "config.mk")
    if level == "top":
        failures = []
        db = odb.dbDatabase.create()
        odb.read_db(db, odb_path)
        check_top(db.getChip().getBlock(), settings(config_path), failures)
        slvt_share(db.getChip().getBlock(), failures)
        for failure in failures[:40]:
            print("FAIL " + failure)
        print("check_floorplan: %s" % ("clean" if not failures else "%d failures" % len(failures)))
        sys.exit(1 if failures else 0)
    target = TARGETS[level]
    failures = []

    # FLOW SETTINGS
    flow = settings(config_path)
    if flow.get("MAX_ROUTING_LAYER") != target["top_layer"]:
        failures.append("MAX_ROUTING_LAYER is %s, not %s" % (flow.get("MAX_ROUTING_LAYER"), target["top_layer"]))
    halo_x = float(flow.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(flow.get("MACRO_ROWS_HALO_Y", "0"))
    if (halo_x, halo_y) != target["keep_out"]:
        failures.append("macro keep-out is %s x %s um, not %s x %s um" % (halo_x, halo_y, *target["keep_out"]))

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    if counts != target["macros"]:
        failures.append("macros %s, expected %s" % (counts, target["macros"]))
    centre = (core.xMin() + core.xMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        orientation = inst.getOrient()
        middle = (box.xMin() + box.xMax()) / 2
        # Every macro pin is on the master's west edge, so the macros west of their channel are mirrored.
        if level == "lane":
            west = middle < centre
            wanted = "MY" if west else "R0"
            flush = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
            if not flush:
                failures.append("%s is not flush with the %s core edge" % (inst.getName(), "west" if west else "east"))
            if box.yMin() < core.yMax() - target["north_band"] * micron:
                failures.append("%s reaches below the north %g um" % (inst.getName(), target["north_band"]))
        else:
            wanted = "MY" if inst.getMaster().getName() == "fakeram_256x64" else "R0"
        if orientation != wanted:
            failures.append("%s is %s, not %s" % (inst.getName(), orientation, wanted))
        if not inst.isFixed():
            failures.append("%s is not fixed" % inst.getName())

    # KEEP-OUTS AND UTILIZATION
    keep_x = int(round(target["keep_out"][0] * micron))
    keep_y = int(round(target["keep_out"][1] * micron))
    zones = [(m.getBBox().xMin() - keep_x, m.getBBox().yMin() - keep_y,
              m.getBBox().xMax() + keep_x, m.getBBox().yMax() + keep_y) for m in macros]
    cell_area = 0.0
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            cell_area += master.getWidth() * master.getHeight() / micron ** 2
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        cell_area += master.getWidth() * master.getHeight() / micron ** 2
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if any(z[0] < x < z[2] and z[1] < y < z[3] for z in zones):
            intruders += 1
    if intruders:
        failures.append("%d cells sit inside a macro keep-out" % intruders)
    utilization = cell_area / core_area
    if not target["utilization"] - 0.02 <= utilization <= target["utilization"] + 0.08:
        failures.append("utilization %.3f, target %.2f" % (utilization, target["utilization"]))

    # PINS AND LAYERS
    top_index = LAYERS.index(target["top_layer"])
    misplaced = []
    for term in block.getBTerms():
        name = term.getName()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if term.getSigType() in ("POWER", "GROUND"):
                    if layer != target["supply_layer"]:
                        failures.append("supply pin %s on %s, not %s" % (name, layer, target["supply_layer"]))
                    continue
                if layer in LAYERS and LAYERS.index(layer) > top_index:
                    failures.append("pin %s on %s, above %s" % (name, layer, target["top_layer"]))
                for pattern, side in target["pins"]:
                    if re.search(pattern, name):
                        if edge_of(box, die) != side:
                            misplaced.append("%s on the %s edge, not %s" % (name, edge_of(box, die), side))
                        break
                else:
                    failures.append("pin %s has no side in the floorplan" % name)
    failures.extend(misplaced[:20])
    if len(misplaced) > 20:
        failures.append("%d more pins on the wrong edge" % (len(misplaced) - 20))

    # SCAN CHAINS
    # Each chain runs back from scan_out[k] through QN and SI of its flops, and through any repair buffers or
    # inverters, to scan_in[k]. Every scan flop sits on exactly one chain, and a chain keeps one clock net.
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^DFFH", inst.getMaster().getName())]
    if plain_flops:
        failures.append("%d flops without scan, first %s" % (len(plain_flops), plain_flops[0].getName()))
    on_chain = set()
    chains = 0
    for term in block.getBTerms():
        match = re.match(r"^scan_out\[(\d+)\]$", term.getName())
        if not match:
            continue
        chains += 1
        flops, clocks, start = trace_chain(term)
        for inst in flops:
            if inst.getName() in on_chain:
                failures.append("scan flop %s on two chains" % inst.getName())
            on_chain.add(inst.getName())
        if start != "scan_in[%s]" % match.group(1):
            failures.append("chain to %s starts at %s" % (term.getName(), start))
        if len(clocks) != 1:
            failures.append("chain to %s crosses clock nets %s" % (term.getName(), sorted(clocks)))
        print("%s: %d flops, clock %s, from %s" % (term.getName(), len(flops), ",".join(sorted(clocks)), start))
    if chains != target["scan_chains"]:
        failures.append("%d scan chains, expected %d" % (chains, target["scan_chains"]))
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        failures.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    slvt_share(block, failures)
    print("%s: core %.1f x %.1f um, utilization %.3f, %d macros" % (
        level, core.dx() / micron, core.dy() / micron, utilization, len(macros)))
    for failure in failures:
        print("FAIL " + failure)
    print("check_floorplan: %s" % ("clean" if not failures else "%d failures" % len(failures)))
    sys.exit(1 if failures else 0)


main()
