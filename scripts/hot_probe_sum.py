#!/usr/bin/env python3
"""Cycles per lane and block by cause, from the hot-stream probe's log."""
import argparse
import collections
import sys

STREAM_ID = 0x0D  # block_id[31:24] of the hot stream's blocks


def read_blocks(path):
    blocks = []
    with open(path) as log:
        for line in log:
            if not line.startswith("PROBE block "):
                continue
            fields = line.split()
            block_id = int(fields[2], 16)
            if block_id >> 24 != STREAM_ID:
                continue
            counts = {"cycles": int(fields[8])}
            for item in fields[9:]:
                key, value = item.split("=")
                counts[key] = int(value)
            blocks.append((block_id & 0xFF, int(fields[4]), counts))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--first", type=int, default=8)
    parser.add_argument("--last", type=int, default=56)
    parser.add_argument("--blocks", action="store_true", help="print every block as well")
    args = parser.parse_args()

    chosen = [block for block in read_blocks(args.log) if args.first <= block[0] < args.last]
    if not chosen:
        sys.exit(f"no probe lines for blocks {args.first} to {args.last - 1} in {args.log}")

    totals = collections.Counter()
    for _, _, counts in chosen:
        totals.update(counts)
    print(f"blocks {len(chosen)}, mean per lane and block")
    for key in chosen[0][2]:
        if totals[key]:
            print(f"  {key:<16} {totals[key] / len(chosen):8.1f}")

    if args.blocks:
        for number, lane, counts in sorted(chosen):
            causes = " ".join(f"{key}={value}" for key, value in counts.items() if value and key != "cycles")
            print(f"{number:3d} lane {lane} {counts['cycles']:4d} {causes}")


if __name__ == "__main__":
    main()
