#!/usr/bin/env python3
"""Planted-fault test of signoff/rules/short_edges.drc.

Writes a small layout with, on each of M1, M2 and M3:
- a line end 18 nm wide that stops 12 nm short of a long wire's side: a
  gap between a short edge and a long one, which the deck must mark;
- two long wires 18 nm apart, and a line end 18 nm from a long wire's
  side: legal gaps, which it must not mark.
The pin purpose (251) carries one more faulty line end on M2. Then runs
the deck with KLayout in batch mode and reads its report.

usage: short_edges_fault.py DECK FOLDER
Exits 1 when the deck misses a planted gap, marks a legal one, or its
report can't be read.
"""
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
PIN = 251


def nm(value):
    return value * 4  # database unit 0.25 nm


def plant(layout, top, level, datatype, x0):
    """One faulty line end and the legal neighbours, from x0 (nm)."""
    index = layout.layer(level, datatype)
    shapes = top.shapes(index)
    # long wire along x, 18 nm wide, from y 0 to 18
    shapes.insert(db.Box(nm(x0), nm(0), nm(x0 + 1000), nm(18)))
    # faulty: line end, 18 nm wide, its end 12 nm below the long wire
    shapes.insert(db.Box(nm(x0 + 100), nm(-500), nm(x0 + 118), nm(-12)))
    # legal: line end 18 nm below the long wire, 400 nm away
    shapes.insert(db.Box(nm(x0 + 500), nm(-500), nm(x0 + 518), nm(-18)))
    # legal: a second long wire 18 nm above the first
    shapes.insert(db.Box(nm(x0), nm(36), nm(x0 + 1000), nm(54)))
    return 1


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    deck, folder = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("SHORT_EDGES_FAULT")
    planted = {}
    x = 0
    for name, level in LAYERS.items():
        planted[name] = plant(layout, top, level, 0, x)
        x += 2000
    # the pin purpose counts as metal too
    planted["M2"] += plant(layout, top, LAYERS["M2"], PIN, x)
    gds, report = folder / "short_edges_fault.gds", folder / "short_edges_fault.lyrdb"
    layout.write(str(gds))
    report.unlink(missing_ok=True)
    run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"top_cell={top.name}",
                          "-rd", f"report={report}"], capture_output=True, text=True)
    if run.returncode != 0 or not report.exists():
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f"FAIL the deck did not run (exit {run.returncode})")
    root = ElementTree.parse(report).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        counts[category] = counts.get(category, 0) + 1
    ok = True
    for name, expected in planted.items():
        found = counts.pop(f"{name}.S.min", 0)
        status = "ok" if found == expected else "FAIL"
        ok &= found == expected
        print(f"{status} {name}.S.min: {found} markers, {expected} planted gaps")
    for category, found in counts.items():
        print(f"FAIL {category}: {found} markers, none planted")
        ok = False
    if not ok:
        sys.exit(1)
    print("short_edges.drc marked every planted gap and no legal one")


main()
