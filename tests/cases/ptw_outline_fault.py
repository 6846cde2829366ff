"""Copies the final databases with planted faults for
check_utilization_channels.py: the slice's core and die 10.8 um lower
(40 rows fewer), and u_slice1 moved 2.592 um east, which widens its
channel to u_slice0 past 12 um.

Run as: openroad -no_splash -exit -python tests/cases/ptw_outline_fault.py SLICE TOP SLICE_OUT TOP_OUT
"""
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def main():
    slice_source, top_source, slice_target, top_target = sys.argv[1:5]

    db, block = load(slice_source)
    cut = round(10.8 * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    die = block.getDieArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - cut))
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() - cut))
    odb.write_db(db, slice_target)

    db, block = load(top_source)
    inst = block.findInst("u_slice1")
    if inst is None:
        raise SystemExit("u_slice1 not found")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + round(2.592 * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus("FIRM")
    odb.write_db(db, top_target)


if __name__ == "__main__":
    main()
