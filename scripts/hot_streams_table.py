#!/usr/bin/env python3
"""Table of the bench's figures on the hot-bank streams of model/hot_streams.py.

    hot_streams_table.py FOLDER KEY ...

Reads FOLDER/streams.log (one STREAM line per stream from the generator) and FOLDER/KEY.log (the bench
on each stream) and prints an RST table with the range and the worst stream. Exits 1 when a stream or
a figure is missing, or a bench run ends other than by BENCH PASS or the hot stream's throughput
failure, and 2 when every figure is there but a stream takes more than 560 cycles per block.
"""
import os
import re
import sys

LIMIT = 560


def bench_figures(folder, key):
    """The hot stream's figures from FOLDER/KEY.log; exits when the log or a figure is missing, or the
    bench failed other than on the hot stream's throughput."""
    path = os.path.join(folder, f"{key}.log")
    if not os.path.exists(path):
        raise SystemExit(f"stream {key}: no bench log")
    with open(path) as handle:
        log = handle.read()
    figures = dict(re.findall(r"^FIGURE hotstream_(cycles_per_block_header|cycles_per_block_output|"
                              r"dropped_postings) (\d+)$", log, re.M))
    if len(figures) != 3:
        raise SystemExit(f"stream {key}: bench figures missing")
    fails = re.findall(r"^BENCH FAIL test=hotstream t=\S+ ns: (.*)$", log, re.M)
    if any("more than 560" not in fail for fail in fails) or not (fails or "BENCH PASS" in log):
        raise SystemExit(f"stream {key}: bench failed other than on throughput: {fails[:2]}")
    return figures


def main(folder, keys):
    streams = {}
    with open(os.path.join(folder, "streams.log")) as handle:
        for line in handle:
            match = re.match(r"STREAM (\S+) bank (\d) seed (\d+) repeat (\S+) setting \S+ share ([\d.]+)% "
                             r"\(max ([\d.]+)%\) ratio ([\d.]+) tokens (\d+)$", line.strip())
            if not match:
                raise SystemExit(f"unparsed generator line: {line.strip()}")
            streams[match[1]] = match.groups()[1:]
    rows = []
    for key in keys:
        if key not in streams:
            raise SystemExit(f"stream {key}: no generator line")
        figures = bench_figures(folder, key)
        bank, seed, repeat, share, top, ratio, tokens = streams[key]
        rows.append((key, bank, seed, "72%" if float(repeat) else "-", share, top, ratio, tokens,
                     int(figures["cycles_per_block_header"]), int(figures["cycles_per_block_output"]),
                     int(figures["dropped_postings"])))
    heads = ("Stream", "Hot bank", "Seed", "Repeated lines", "Share (%)", "Largest share (%)", "Ratio", "Tokens",
             "Headers", "Output", "Dropped")
    cells = [heads] + [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(cells):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    headers = [row[8] for row in rows]
    outputs = [row[9] for row in rows]
    worst = max(rows, key=lambda row: (row[9], row[8]))
    over = sum(1 for row in rows if row[8] > LIMIT or row[9] > LIMIT)
    print()
    print(f"{len(rows)} streams: {min(headers)} to {max(headers)} cycles per block at the headers, "
          f"{min(outputs)} to {max(outputs)} at the output; worst {worst[0]} (bank {worst[1]}) at "
          f"{worst[8]} and {worst[9]}; {over} above {LIMIT}.")
    return 2 if over else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
