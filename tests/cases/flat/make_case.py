"""Write a small three-level design in ASAP7 cells for the flat timing and clock scripts."""
import argparse
import pathlib
import shutil

FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
TIE = "TIEHIx1_ASAP7_75t_R"
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_index"]
PINS = {
    FLOP: {"CLK": "I", "D": "I", "QN": "O"},
    BUFFER: {"A": "I", "Y": "O"},
    CLOCK_BUFFER: {"A": "I", "Y": "O"},
    INVERTER: {"A": "I", "Y": "O"},
    TIE: {"H": "O"},
    "lti_lane": {"core_clk": "I", "d_in": "I", "d_out": "O"},
    "lti_index": {"core_clk": "I", "d_in": "I", "d_out": "O"},
}


def partition_cells(level, tied=False):
    # The index has one gate more than the lane, so that the lane's SPEF cannot serve it.
    cells = [
        ("clock_root", CLOCK_BUFFER, {"A": "core_clk", "Y": "clock"}),
        ("capture", FLOP, {"CLK": "clock", "D": "d_in", "QN": "captured"}),
        ("invert", INVERTER, {"A": "captured", "Y": "inverted"}),
        ("launch", FLOP, {"CLK": "clock", "D": "inverted", "QN": "launched"}),
        ("drive", BUFFER, {"A": "launched", "Y": "d_out"}),
    ]
    if tied:
        cells[-1] = ("drive", TIE, {"H": "d_out"})
    if level == "index":
        cells[2] = ("invert", INVERTER, {"A": "captured", "Y": "first"})
        cells.insert(3, ("delay", BUFFER, {"A": "first", "Y": "inverted"}))
    return cells


def top_cells():
    cells = [
        ("core_root", CLOCK_BUFFER, {"A": "core_clk", "Y": "core_clock"}),
        ("reg_root", CLOCK_BUFFER, {"A": "reg_clk", "Y": "reg_clock"}),
        ("reg_flop", FLOP, {"CLK": "reg_clock", "D": "reg_in", "QN": "reg_q"}),
        ("reg_drive", BUFFER, {"A": "reg_q", "Y": "reg_out"}),
    ]
    previous = "in_data"
    for index, partition in enumerate(PARTITIONS):
        module = "lti_index" if partition == "u_index" else "lti_lane"
        cells += [
            (f"send{index}", FLOP, {"CLK": "core_clock", "D": previous, "QN": f"to_{partition}"}),
            (partition, module, {"core_clk": "core_clock", "d_in": f"to_{partition}", "d_out": f"from_{partition}"}),
            (f"receive{index}", FLOP, {"CLK": "core_clock", "D": f"from_{partition}", "QN": f"received{index}"}),
        ]
        previous = f"received{index}"
    cells.append(("out_drive", BUFFER, {"A": previous, "Y": "out_data"}))
    return cells


def verilog(module, ports, cells):
    lines = [f"module {module} ({', '.join(name for name, _ in ports)});"]
    lines += [f"  {'input' if direction == 'I' else 'output'} {name};" for name, direction in ports]
    port_names = {name for name, _ in ports}
    wires = sorted({net for _, _, pins in cells for net in pins.values()} - port_names)
    lines += [f"  wire {net};" for net in wires]
    for name, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, ports, cells):
    # Every net is a star of 5 ohm branches around one node of 0.5 fF.
    nets = {}
    for name, direction in ports:
        nets.setdefault(name, []).append((name, "I" if direction == "I" else "O", True))
    for name, master, pins in cells:
        for pin, net in pins.items():
            direction = PINS[master][pin]
            nets.setdefault(net, []).append((f"{name}:{pin}", direction, False))
    lines = [
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "test case"', '*VENDOR "test case"',
        '*PROGRAM "make_case.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
        "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    lines += [f"{name} {direction}" for name, direction in ports]
    for net, connections in sorted(nets.items()):
        # A port that the net leaves by is a load, and one that it enters by is the driver.
        driver = [c for c in connections if (c[1] == "I") == c[2]]
        loads = [c for c in connections if c not in driver]
        lines += ["", f"*D_NET {net} 0.0005", "*CONN"]
        for node, direction, is_port in connections:
            lines.append(f"{'*P' if is_port else '*I'} {node} {direction}")
        lines += ["*CAP", f"1 {net}:1 0.0005", "*RES"]
        for number, (node, _, _) in enumerate(driver + loads, 1):
            lines.append(f"{number} {node} {net}:1 5")
        lines.append("*END")
    return "\n".join(lines) + "\n"


def write_level(folder, level, verilog_text, spef_text):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"lti_{level}.v").write_text(verilog_text)
    for corner in ("slow", "typical", "fast"):
        (folder / f"lti_{level}_{corner}.spef").write_text(spef_text)
    (folder / f"lti_{level}.handoff").write_text("6_final extracted\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    out = parser.parse_args().out
    if out.exists():
        shutil.rmtree(out)

    partition_ports = [("core_clk", "I"), ("d_in", "I"), ("d_out", "O")]
    top_ports = [("core_clk", "I"), ("reg_clk", "I"), ("in_data", "I"), ("reg_in", "I"),
                 ("out_data", "O"), ("reg_out", "O")]
    for level in ("lane", "index"):
        design = f"lti_{level}"
        cells = partition_cells(level)
        write_level(out / level, level, verilog(design, partition_ports, cells), spef(design, partition_ports, cells))
    write_level(out / "top", "top", verilog("lti_top", top_ports, top_cells()),
                spef("lti_top", top_ports, top_cells()))

    # BAD INPUTS
    # The index without its slow SPEF, the index with the lane's SPEF under its name, and an index
    # whose output is tied, so that no path leaves it.
    shutil.copytree(out / "index", out / "index_missing")
    (out / "index_missing" / "lti_index_slow.spef").unlink()
    shutil.copytree(out / "index", out / "index_foreign")
    shutil.copy(out / "lane" / "lti_lane_slow.spef", out / "index_foreign" / "lti_index_slow.spef")
    cells = partition_cells("index", tied=True)
    write_level(out / "index_tied", "index", verilog("lti_index", partition_ports, cells),
                spef("lti_index", partition_ports, cells))


if __name__ == "__main__":
    main()
