"""Run as: openroad -no_splash -exit -python scripts/check_utilization_channels.py SLICE.odb TOP.odb
"""

import os
import sys

import odb

# The specification states 54% to the whole percent and gives no
# tolerance, so the figure must round to 54.
TARGET_PCT = 54
MAX_CHANNEL_UM = 12.0
SPACER_TYPES = ("CORE_SPACER",)


def read_block(path):
    if not os.path.isfile(path):
        raise ValueError("no file %s" % path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise ValueError("%s holds no design" % path)
    return db.getChip().getBlock()


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise ValueError("the slice has no core area")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {name: 0 for name in areas}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            kind = "macros"
        elif master.getType() in SPACER_TYPES:
            kind = "fill"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += area
        counts[kind] += 1
    if counts["macros"] == 0 or counts["cells"] == 0:
        raise ValueError("the slice holds %d cells and %d macros" % (counts["cells"], counts["macros"]))
    used = areas["cells"] + areas["taps"] + areas["macros"]
    print("utilization: core %.3f x %.3f um, %.1f um2" % (core.dx() / dbu, core.dy() / dbu, core_area))
    for kind in ("cells", "taps", "macros", "fill"):
        print("utilization: %-6s %6d  %8.1f um2" % (kind, counts[kind], areas[kind]))
    return 100.0 * used / core_area


def channels(block):
    """Gaps between each slice and its nearest neighbour to the east and
    to the north, where the two face each other."""
    dbu = block.getDbUnitsPerMicron()
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getName())
    if len(slices) < 2:
        raise ValueError("the top holds %d macros" % len(slices))
    for inst in slices:
        if str(inst.getPlacementStatus()) not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            raise ValueError("%s is not placed" % inst.getName())
    boxes = [(inst.getName(), inst.getBBox()) for inst in slices]
    gaps = []
    for name, box in boxes:
        east = [(other.xMin() - box.xMax(), other_name) for other_name, other in boxes
                if other_name != name and other.xMin() >= box.xMin()
                and min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin())]
        north = [(other.yMin() - box.yMax(), other_name) for other_name, other in boxes
                 if other_name != name and other.yMin() >= box.yMin()
                 and min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin())]
        if east:
            gap, other_name = min(east)
            gaps.append(("channel %s-%s" % (name, other_name), gap / dbu))
        if north:
            gap, other_name = min(north)
            gaps.append(("band %s-%s" % (name, other_name), gap / dbu))
    return len(slices), gaps


def main():
    if len(sys.argv) != 3:
        print("usage: check_utilization_channels.py SLICE.odb TOP.odb")
        return 2
    failures = []
    try:
        percent = utilization(read_block(sys.argv[1]))
        count, gaps = channels(read_block(sys.argv[2]))
    except (OSError, ValueError, RuntimeError) as error:
        print("utilization and channels: cannot check: %s" % error)
        print("utilization and channels: FAIL")
        return 1

    print("utilization: %.2f%% of the core (cells, taps and macros), specification %d%%" % (percent, TARGET_PCT))
    if not TARGET_PCT - 0.5 <= percent < TARGET_PCT + 0.5:
        failures.append("utilization %.2f%% does not round to %d%%" % (percent, TARGET_PCT))

    print("channels: %d slices, %d facing pairs" % (count, len(gaps)))
    if not gaps:
        failures.append("no two slices face each other")
    for name, gap in gaps:
        print("channels: %-28s %8.3f um" % (name, gap))
        if gap < 0:
            failures.append("%s overlaps by %.3f um" % (name, -gap))
        elif gap > MAX_CHANNEL_UM:
            failures.append("%s is %.3f um, limit %.0f um" % (name, gap, MAX_CHANNEL_UM))

    for failure in failures:
        print("utilization and channels: FAIL %s" % failure)
    print("utilization and channels: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
