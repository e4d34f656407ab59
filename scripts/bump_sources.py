import sys

import odb

# BUMP ARRAY
# Bumps stand on a 43.2 um grid of rows and every fourth M9 strap of each rail (43.2 um, the straps
# being 10.8 um apart), with the VDD and VSS columns interleaved 21.6 um apart. A bump's 16 um pad lands on its strap over three points, 6 um apart, because a
# single point on the thin M9 strap overstates the drop.
ROW_PITCH = 43.2
PAD_POINTS = (-6.0, 0.0, 6.0)
FIRST_STRAP = {"VDD": 0, "VSS": 2}
STRAP_STEP = 4


def strap_centres(block, net_name):
    centres = set()
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                centres.add((box.xMin() + box.xMax()) / 2)
    return sorted(centres)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    bottom = core.yMin() / micron
    top = core.yMax() / micron

    rows = []
    y = bottom + ROW_PITCH / 2
    while y + max(PAD_POINTS) < top:
        rows.append(y)
        y += ROW_PITCH

    print("# Written by scripts/bump_sources.py from the top's floorplan database.")
    for net, first in FIRST_STRAP.items():
        columns = strap_centres(block, net)[first::STRAP_STEP]
        print("sources.%s = [" % net)
        for x in columns:
            points = ['["M9", %.3f, %.3f]' % (x / micron, row + offset) for row in rows for offset in PAD_POINTS]
            print("  " + ", ".join(points) + ",")
        print("]")


main()
