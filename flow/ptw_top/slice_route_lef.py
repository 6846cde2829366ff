#!/usr/bin/env python3
"""Split the slice's abstract for the top's placement and routing.

The global router lowers the capacity of the layer above each obstruction
of a macro: with the slice's M6 obstruction shapes in its abstract, it
gave M7 over a slice about 43% of its tracks, though M7 there is free but
for the top's straps. The same shapes given as routing obstructions of
the top's block leave M7 whole (runs/ptw_top/route.rst, "M7 over the
slices"). This script writes a copy of the abstract without the
obstructions on the named layers, and the removed rectangles in the
slice's own coordinates (microns), one "LAYER X1 Y1 X2 Y2" a line, for
the top's floorplan to place over each slice. The detailed router sees the
same shapes either way.

usage: slice_route_lef.py ABSTRACT.lef OUT.lef OUT_OBSTRUCTIONS.txt LAYER...
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, out_lef, out_obs, layers = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    lines = open(source).read().split("\n")
    kept, removed = [], []
    in_obs = False
    layer = None
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
            layer = None
        elif in_obs:
            match = re.fullmatch(r"LAYER (\S+) ;", stripped)
            if match:
                layer = match.group(1)
                if layer in layers:
                    continue
            elif layer in layers:
                rect = re.fullmatch(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped)
                if not rect:
                    sys.exit(f"FAIL {source}: unreadable obstruction line on {layer}: {stripped}")
                removed.append((layer, *rect.groups()))
                continue
        kept.append(line)
    found = {entry[0] for entry in removed}
    if found != layers:
        sys.exit(f"FAIL {source}: no obstruction found on {sorted(layers - found)}")
    with open(out_lef, "w") as handle:
        handle.write("\n".join(kept))
    with open(out_obs, "w") as handle:
        for entry in removed:
            handle.write(" ".join(entry) + "\n")
    counts = {name: sum(1 for entry in removed if entry[0] == name) for name in sorted(layers)}
    print(f"{source}: moved {counts} obstruction rectangles to {out_obs}")


if __name__ == "__main__":
    main()
