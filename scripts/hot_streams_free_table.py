#!/usr/bin/env python3
"""Tables of the bench's figures on the unselected hot-bank streams of model/hot_streams_free.py.

    hot_streams_free_table.py FOLDER [FOLDER ...]

Reads FOLDER/streams_BANK.log (STREAM lines from the generator) and FOLDER/KEY.log (the bench on each
stream) of each run folder, and prints every stream, the worst stream of each hot bank, and the range
over all of them. Exits 1 when a
line is unparsed, a stream's bench log or figure is missing, a bench run ends other than by BENCH PASS
or the hot stream's throughput failure, or a record was dropped; 2 when every figure is there but a
stream takes more than 560 cycles per block; 0 otherwise.
"""
import glob
import os
import re
import statistics
import sys

from hot_streams_table import bench_figures

LIMIT = 560
STREAM = re.compile(r"STREAM ([fd]\d+s\d+) bank (\d) seed (\d+) setting (\S+) rate ([\d.]+) "
                    r"share ([\d.]+) \((\d+) to (\d+)\) hot_records_max (\d+) "
                    r"ratio ([\d.]+) \(([\d.]+) to ([\d.]+)\) tokens (\d+) \((\d+) to (\d+)\)$")


def table(heads, rows):
    cells = [heads] + [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main(folders):
    streams = []
    for folder in folders:
        logs = sorted(glob.glob(os.path.join(folder, "streams_*.log")))
        if not logs:
            raise SystemExit(f"no generator log in {folder}")
        for path in logs:
            with open(path) as handle:
                for line in handle:
                    match = STREAM.match(line.strip())
                    if not match:
                        raise SystemExit(f"{path}: unparsed generator line: {line.strip()}")
                    streams.append((folder,) + match.groups())
    rows = []
    for (folder, key, bank, seed, setting, rate, share, share_low, share_high, hot_max, ratio, ratio_low,
         ratio_high, tokens, tokens_low, tokens_high) in streams:
        figures = bench_figures(folder, key)
        if int(figures["dropped_postings"]):
            raise SystemExit(f"stream {key}: {figures['dropped_postings']} records dropped")
        if len(folders) > 1:
            key = f"{os.path.basename(os.path.normpath(folder))}/{key}"
        rows.append(dict(key=key, bank=int(bank), seed=int(seed), setting=setting, rate=rate,
                         share=f"{share} ({share_low} to {share_high})", hot_max=int(hot_max),
                         ratio=f"{ratio} ({ratio_low} to {ratio_high})",
                         tokens=f"{tokens} ({tokens_low} to {tokens_high})",
                         header=int(figures["cycles_per_block_header"]),
                         output=int(figures["cycles_per_block_output"])))
    rows.sort(key=lambda row: (row["bank"], row["key"]))
    print(table(("Stream", "Setting", "Hot word rate", "Hot share % (blocks)", "Most hot records",
                 "Ratio (blocks)", "Tokens (blocks)", "Headers", "Output"),
                [(row["key"], row["setting"], row["rate"], row["share"], row["hot_max"], row["ratio"],
                  row["tokens"], row["header"], row["output"]) for row in rows]))
    print()
    per_bank = []
    for bank in sorted({row["bank"] for row in rows}):
        mine = [row for row in rows if row["bank"] == bank]
        header = max(mine, key=lambda row: row["header"])
        output = max(mine, key=lambda row: row["output"])
        per_bank.append((bank, len(mine), sum(1 for row in mine if row["header"] > 599 or row["output"] > 616),
                         f"{header['header']} ({header['key']})", f"{output['output']} ({output['key']})",
                         max(row["hot_max"] for row in mine)))
    print(table(("Hot bank", "Streams", "Over 599 or 616", "Worst at the headers", "Worst at the output",
                 "Most hot records in a block"), per_bank))
    headers = [row["header"] for row in rows]
    outputs = [row["output"] for row in rows]
    over = sum(1 for row in rows if row["header"] > LIMIT or row["output"] > LIMIT)
    print()
    print(f"{len(rows)} streams: {min(headers)} to {max(headers)} cycles per block at the headers, "
          f"{min(outputs)} to {max(outputs)} at the output; {over} above {LIMIT}; most hot records in one "
          f"block {max(row['hot_max'] for row in rows)} (median of the streams' largest "
          f"{statistics.median(row['hot_max'] for row in rows):g}); no record dropped.")
    return 2 if over else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1:]))
