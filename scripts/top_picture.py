"""Draws the assembled top: partitions, the macros inside them and the top's own cells, as a PNG."""

import os
import struct
import sys
import zlib

import numpy
import odb

COLORS = {
    "die": (250, 250, 250),
    "lane": (246, 196, 160),
    "index": (170, 205, 235),
    "macro": (90, 110, 150),
    "cell": (40, 40, 40),
    "edge": (60, 60, 60),
}


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    top_path, lane_path, index_path, out, width = sys.argv[1:6]
    top = load(top_path)
    parts = {"lti_lane": load(lane_path), "lti_index": load(index_path)}
    die = top.getDieArea()
    scale = int(width) / die.dx()
    height = int(round(die.dy() * scale))
    image = numpy.zeros((height, int(width), 3), dtype=numpy.uint8)
    image[:, :] = COLORS["die"]

    def fill(rect, color, outline=False):
        x0 = int((rect.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((rect.xMax() - die.xMin()) * scale))
        y1 = height - int((rect.yMin() - die.yMin()) * scale)
        y0 = min(y1 - 1, height - int((rect.yMax() - die.yMin()) * scale))
        image[max(y0, 0):y1, max(x0, 0):x1] = COLORS[color]
        if outline:
            image[max(y0, 0), x0:x1] = COLORS["edge"]
            image[y1 - 1, x0:x1] = COLORS["edge"]
            image[y0:y1, x0] = COLORS["edge"]
            image[y0:y1, x1 - 1] = COLORS["edge"]

    # PARTITIONS AND THEIR MACROS
    counts = {"partitions": 0, "macros": 0, "cells": 0}
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getName() not in parts:
            continue
        fill(rect(inst.getBBox()), "lane" if master.getName() == "lti_lane" else "index", outline=True)
        counts["partitions"] += 1
        outer = inst.getBBox()
        inner_die = parts[master.getName()].getDieArea()
        orient = inst.getOrient()
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        for inner in parts[master.getName()].getInsts():
            if inner.getMaster().getType() != "BLOCK":
                continue
            box = inner.getBBox()
            x0, x1 = box.xMin() - inner_die.xMin(), box.xMax() - inner_die.xMin()
            y0, y1 = box.yMin() - inner_die.yMin(), box.yMax() - inner_die.yMin()
            if flip_x:
                x0, x1 = inner_die.dx() - x1, inner_die.dx() - x0
            if flip_y:
                y0, y1 = inner_die.dy() - y1, inner_die.dy() - y0
            fill(odb.Rect(outer.xMin() + x0, outer.yMin() + y0, outer.xMin() + x1, outer.yMin() + y1), "macro")
            counts["macros"] += 1

    # THE TOP'S OWN CELLS
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getName() in parts or master.getType() != "CORE":
            continue
        fill(rect(inst.getBBox()), "cell")
        counts["cells"] += 1

    write_png(out, image)
    print(f"PICTURE {out}: {counts['partitions']} partitions, {counts['macros']} macros, {counts['cells']} top cells")
    if not counts["partitions"] or not counts["macros"] or not counts["cells"]:
        sys.exit(1)


main()
